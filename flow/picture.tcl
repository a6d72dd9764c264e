read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and macros, with the supply mesh and straps left out
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden [file normalize $::env(STAGE_IMAGE)]
