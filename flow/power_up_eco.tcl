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

set eco_section power_up

# instances by the names that synthesis gives them
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    flow_fail "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}
set first [register {u_config_sync.u_request_sync.first_stage$*}]
set sample [register {u_config_sync.u_request_sync.data_out$*}]
set acknowledge [register {u_config_sync.acknowledge$*}]
set hreset [pin_net u_fabric_reset_sync.u_reset_inverter Y]

# the fabric's synchronized reset into the core, beside the request's synchronizer
set running_first u_config_sync.u_fabric_running_sync.first_stage\$_SDFF_PP0_
set running u_config_sync.u_fabric_running_sync.data_out\$_SDFF_PP0_
set seen u_config_sync.fabric_seen\$_DFF_P_
set running_first_q [new_flop $running_first $first]
set running_q [new_flop $running $sample]
set seen_q [new_flop $seen $acknowledge]

# each next state from the second stage's logic or the acknowledge's: the
# first stage's inverted output gives way to hreset, then to the new first
# stage, and the synchronized request's to the inverted permission
[[find_inst $running_first] findITerm D] connect \
  [clone_cone [pin_net $sample D] [dict create [[pin_net $first QN] getName] $hreset]]
[[find_inst $running] findITerm D] connect \
  [clone_cone [pin_net $sample D] [dict create [[pin_net $first QN] getName] $running_first_q]]
set barred [gate AND2x2_ASAP7_75t_R [list A $seen_q B $running_q]]
set sample_q [pin_net $sample QN]
[[find_inst $seen] findITerm D] connect \
  [clone_cone [pin_net $acknowledge D] [dict create [$sample_q getName] $barred]]

# every functional reader of the synchronized request sees it only with permission
set moved [split_net $sample_q]
new_cell OR2x2_ASAP7_75t_R "" [list A $sample_q B $barred Y $moved]

place_new_cells 6

# scan: every new flip-flop joins the nearest chain that has room
read_chains $scan_chains
stitch_new_flops [list [find_inst $running_first] [find_inst $running] [find_inst $seen]] $scan_chains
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
