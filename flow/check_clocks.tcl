source flow/setup.tcl
source flow/tree_constraints.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source scripts/clock_skew.tcl
