read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]]

# cells and macros, with the signal layers, fill and taps left out
set view {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend view -display_option [list Layers/$layer false]
}
lappend view -display_option [list "Instances/Physical/Fill cell" false]
lappend view -display_option [list "Instances/Physical/Welltap" false]
lappend view -display_option [list "Misc/Scale bar" false]
save_image -area $area -resolution 0.2 {*}$view -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  [file normalize $::env(STAGE_IMAGE)]

# the same with the M8 and M9 mesh, which hides the cells unless it is blended in afterwards
if {[info exists ::env(GRID_IMAGE)]} {
  save_image -area $area -resolution 0.2 {*}$view -display_option {Layers/M8 true} -display_option {Layers/M9 true} \
    [file normalize $::env(GRID_IMAGE)]
}
