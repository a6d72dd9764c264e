source flow/setup.tcl
source flow/eco_edit.tcl

# the synthesized netlist with the power-up change, made by the edit of the layout's stage
source flow/power_up_edit.tcl
puts "power-up edit: [llength $eco_cells] cells added, [llength $eco_nets] nets added"
write_verilog $stage_dir/$design.v
