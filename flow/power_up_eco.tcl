source flow/setup.tcl
source flow/tree_constraints.tcl
source flow/eco_edit.tcl

# the finished layout as it stands
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# the routed stage's extraction, for the slack that a scan stitch may spend
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set output_slack [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == output"] {
  dict set output_slack [get_full_name $pin] [get_property $pin slack_max]
}

remove_fillers
global_route -start_incremental

source flow/power_up_edit.tcl

place_new_cells 6

# scan: every new flip-flop joins the nearest chain that has room
read_chains $scan_chains
stitch_new_flops $power_up_flops $scan_chains
set report [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

# only new cells move in legalization, into free sites near their places
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [dict values $touched] {
  if {![dict exists $start_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $eco_cells] cells added, [llength $eco_nets] nets added, $rerouted start nets to route again"
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# fill the gaps again and join the rails
filler_placement $filler_cells
global_connect
check_placement

# nothing of the start may have moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    flow_fail "eco: start cell $name moved or changed"
  }
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/$design.v

# the timer sees the extraction only through a SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef -corner slow $stage_dir/$design.spef
read_spef -corner fast $stage_dir/$design.spef
source flow/report_routed.tcl
source scripts/clock_skew.tcl
if {$failed} {
  flow_fail "clock skew over its limits on extracted wires"
}
