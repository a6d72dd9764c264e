source flow/setup.tcl
source flow/tree_constraints.tcl
source flow/sram_wires.tcl
price_wires
source flow/slack.tcl

# in shift both clocks run in phase, so paths between them and from the
# resets to their synchronizers get hold and removal checks of their own
puts "shift timing before repair"
puts "hold slack at slow [worst_at slow min]"
puts "hold slack at fast [worst_at fast min]"

repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement

puts "shift timing"
puts "hold slack at slow [worst_at slow min]"
puts "hold slack at fast [worst_at fast min]"

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
