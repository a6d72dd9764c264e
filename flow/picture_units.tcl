source flow/units.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# one highlight group a unit, in the order of the legend
set shown {lane0 lane1 exchange mappers reorder_in reorder_out ports regfile}
set cones [unit_cones $block]
set counts [dict create]
foreach inst [$block getInsts] {
  if {[is_sequential $inst]} {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
  } elseif {[is_logic $inst]} {
    set unit [unit_of_logic $cones $inst]
  } else {
    continue
  }
  dict incr counts $unit
  set group [lsearch -exact $shown $unit]
  if {$group >= 0} {
    gui::highlight_inst [$inst getName] $group
  }
}
dict for {unit count} $counts {
  puts "unit $unit $count cells"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]] \
  -width $::env(PICTURE_WIDTH) [file normalize $::env(STAGE_IMAGE)]
exit
