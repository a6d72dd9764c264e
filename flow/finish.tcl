source flow/setup.tcl
source flow/tree_constraints.tcl

# every gap in the rows is filled, and the fillers join the rails
filler_placement $filler_cells
global_connect
check_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/$design.v

puts "final layout"
report_design_area
