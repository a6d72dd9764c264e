source flow/setup.tcl
source flow/tree_constraints.tcl

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
source $::env(ROUTER_HOOKS)/route_detail.tcl
check_antennas

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# parasitics only after the database is written, because extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
source flow/report_routed.tcl

# the tree on extracted wires, as the final check reads it
source scripts/clock_skew.tcl
if {$failed} {
  flow_fail "clock skew over its limits on extracted wires"
}
