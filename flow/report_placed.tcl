# setup at the slow corner, hold at both
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 > $stage_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $stage_dir/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
