source flow/setup.tcl

# release 2.0 places its spare clusters in this stage, and its REVISION
# cells keep their form through the repairs
if {[info exists ::env(FLOW_SPARES)]} {
  set_dont_touch [get_cells {u_regfile.g_revision*}]
}

estimate_parasitics -placement
buffer_ports
repair_design

# the paths that sizing has to mend show where pipeline stages are long
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $stage_dir/unrepaired_paths.txt
puts "unrepaired timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# the logic keeps its form, so that the netlist still pairs with synthesis
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement
if {[info exists ::env(FLOW_SPARES)]} {
  source $::env(FLOW_SPARES)
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $tap_cell $stage_dir/$design.v

estimate_parasitics -placement
source flow/report_placed.tcl
