source flow/setup.tcl
source flow/tree_constraints.tcl

# the extraction reaches the timer only through a SPEF, else the skew would
# still be read on placement estimates
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef -corner slow $stage_dir/$design.spef
read_spef -corner fast $stage_dir/$design.spef
source scripts/clock_skew.tcl
