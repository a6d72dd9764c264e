read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
save_image -area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]] \
  -width $::env(PICTURE_WIDTH) [file normalize $::env(STAGE_IMAGE)]
exit
