source $::env(FLOW_SETTINGS)
source flow/checks.tcl

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# design
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  read_verilog $::env(STAGE_NETLIST)
  link_design $design
}
read_constraints $::env(FLOW_SDC)

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives the top two layers no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
if {[info exists ::env(STAGE_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# a release that recovers power has its workload priced in the stages it names
if {[info exists power_area_per_power]} {
  source $::env(ROUTER_HOOKS)/power_test.tcl
}
