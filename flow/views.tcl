source $::env(FLOW_SETTINGS)
source flow/checks.tcl

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, or the timing model mixes the corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners $corner
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/${design}_$corner.spef

# the model's inputs carry no driving cell, so the integration's own drivers count once
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
write_timing_model -corner $corner -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $stage_dir/$design.lef
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/$design.v
}
