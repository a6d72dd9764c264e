# timing and limits mended on extracted wires, each round routed and extracted again
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} \
  -route_args [list -output_drc $stage_dir/drc_repaired.rpt]
