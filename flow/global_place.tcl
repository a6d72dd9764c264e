source flow/setup.tcl

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl
check_endpoints

# a legal placement for the checks that read this stage
detailed_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $tap_cell $stage_dir/$design.v
