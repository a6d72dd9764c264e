source flow/slack.tcl

# the slews of the scan_en and test_mode trees count as well
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
read_constraints $::env(FLOW_SDC)

report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 > $stage_dir/setup_ends.txt
report_checks -corner slow -path_delay min -group_path_count 50 -format end -digits 1 > $stage_dir/hold_slow_ends.txt
report_checks -corner fast -path_delay min -group_path_count 50 -format end -digits 1 > $stage_dir/hold_fast_ends.txt

puts "routed timing"
puts "setup slack at slow [worst_at slow max]"
report_tns -max -digits 1
puts "hold slack at slow [worst_at slow min]"
puts "hold slack at fast [worst_at fast min]"
report_design_area
