# the router prices the power of the workload in the stages that a release
# names, one percent of it as much as area_per_power percent of area; the
# database keeps the price for the stages that follow
if {[file tail $stage_dir] in $power_test_stages} {
  set_power_test -input_vcd $::env(POWER_TEST_VCD)
  set_opt_config -area_per_power $power_area_per_power
}
