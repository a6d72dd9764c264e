# case analysis holds scan_en and test_mode constant, which hides the slews of
# their buffer trees from the repair, while sign-off checks them in every mode
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_constraints $::env(FLOW_SDC)
