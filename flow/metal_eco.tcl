source flow/setup.tcl
source flow/tree_constraints.tcl
source flow/eco_edit.tcl

# the start layout as it stands, fill included
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

global_route -start_incremental

# a spare of release 1.2, found by its name, and its pins moved off the ties
set used_spares {}
proc spare {name} {
  if {![string match spare_* $name]} {
    flow_fail "eco: $name is not a spare cell"
  }
  set inst [find_inst $name]
  if {$inst ni $::used_spares} {
    lappend ::used_spares $inst
    $inst setDoNotTouch 0
  }
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc signal {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::eco_nets $net
  }
  touch $net
  return $net
}

proc gate_pins {inst pins} {
  foreach {pin net} $pins {
    attach $inst $pin [expr {[string match *dbNet* $net] ? $net : [signal $net]}]
  }
}

# start nets that the change reads, each checked against the cell that drives it
proc start_net {name driver_pattern} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "eco: no net $name"
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match $driver_pattern [[[$driver getInst] getMaster] getName]]} {
    flow_fail "eco: net $name is not driven by a $driver_pattern"
  }
  return $net
}

set read_issue_n [pin_net {u_pass_control.read_issue$_DFF_P_} QN]
set final_read_n [pin_net {u_pass_control.final_read$_DFF_P_} QN]
set one_pass_end_n [start_net _43958_ OR4x1*]
set core_reset [start_net _43857_ INVx1*]
set core_reset_n [start_net net721 INVx1*]
set register_reset [start_net net731 INVx1*]
set status_data [start_net _09220_ AND2x2*]
set status_select [start_net _09224_ INVx1*]
set core_leaf [pin_net {u_pass_control.busy$_DFF_P_} CLK]
set fabric_leaf [pin_net {u_regfile.hrdata\[4\]$_DFF_P_} CLK]

# core side, cluster c01 beside pass control
# done_request and done_pending follow the patched crossing unit with the
# flip-flops' inverted outputs: request = !acknowledge & (request | end | pending),
# pending = (end | pending) & (request | acknowledge)
set acknowledge_first [spare spare_c01_flop_1]
set acknowledge [spare spare_c01_flop_2]
set request [spare spare_c01_flop_3]
set pending [spare spare_c01_flop_4]
foreach flop [list $acknowledge_first $acknowledge $request $pending] {
  attach $flop CLK $core_leaf
}
gate_pins [spare spare_c01_oa21] [list A1 $read_issue_n A2 $final_read_n B $one_pass_end_n Y batch_done_n]
gate_pins [spare spare_c01_and2] [list A done_pending_n B batch_done_n Y done_idle_n]
gate_pins [spare spare_c01_nand2_1] [list A done_acknowledge_n B $core_reset_n Y done_hold]
gate_pins [spare spare_c01_aoi21] [list A1 done_request_n A2 done_idle_n B done_hold Y done_request_next]
gate_pins [spare spare_c01_ao21] [list A1 done_request_n A2 done_acknowledge_n B $core_reset Y done_wait_n]
gate_pins [spare spare_c01_nor2_1] [list A done_idle_n B done_wait_n Y done_pending_next]
gate_pins [spare spare_c01_inv_1] [list A done_acknowledge_first_n Y done_acknowledge_first]
gate_pins [spare spare_c01_inv_2] [list A done_request_n Y done_request]
gate_pins $request [list D done_request_next QN done_request_n]
gate_pins $pending [list D done_pending_next QN done_pending_n]
gate_pins $acknowledge_first [list D done_seen_late QN done_acknowledge_first_n]
gate_pins $acknowledge [list D done_acknowledge_first QN done_acknowledge_n]

# fabric side, cluster c00 beside the register file
# done = !register_reset & (seen & !seen_last | done & !status_read); a read of
# STATUS returns it in bit 4 next to the REVISION gate of that bit
set seen_first [spare spare_c00_flop_1]
set seen [spare spare_c00_flop_2]
set seen_last [spare spare_c00_flop_3]
set done [spare spare_c00_flop_4]
foreach flop [list $seen_first $seen $seen_last $done] {
  attach $flop CLK $fabric_leaf
}
gate_pins [spare spare_c00_inv_1] [list A done_seen_first_n Y done_seen_first]
gate_pins [spare spare_c00_inv_2] [list A done_seen_n Y done_seen]
gate_pins [spare spare_c00_nand2_1] [list A done_seen B done_seen_last_n Y done_event_n]
gate_pins [spare spare_c00_and2] [list A $status_data B $status_select Y status_read]
gate_pins [spare spare_c00_or2] [list A done_n B status_read Y done_keep_n]
gate_pins [spare spare_c00_aoi21] [list A1 done_event_n A2 done_keep_n B $register_reset Y done_next]
gate_pins [spare spare_c00_nor2_1] [list A done_n Y done]
gate_pins $seen_first [list D done_request QN done_seen_first_n]
gate_pins $seen [list D done_seen_first QN done_seen_n]
gate_pins $seen_last [list D done_seen QN done_seen_last_n]
gate_pins $done [list D done_next QN done_n]

# in shift both clocks run in phase and the fabric's tree is 160 ps shorter,
# so the synchronized request reaches the acknowledge's first stage through
# spare buffers and inverter pairs, which hold that stage's data pin. They
# come from the two clusters of the change and from c49 and c06, whose
# neighbours have other complete clusters within reach
set delay_net done_seen
set stage 0
foreach name {spare_c00_buf spare_c49_buf spare_c49_inv_1 spare_c49_inv_2 spare_c06_buf spare_c06_inv_1
    spare_c06_inv_2 spare_c01_buf} {
  set next [expr {$name eq "spare_c01_buf" ? "done_seen_late" : "done_seen_delay_[incr stage]"}]
  gate_pins [spare $name] [list A $delay_net Y $next]
  set delay_net $next
}

set read_data_4 [find_inst {u_regfile.hrdata\[4\]$_DFF_P_}]
set revision_data_4 [pin_net [$read_data_4 getName] D]
gate_pins [spare spare_c00_ao21] [list A1 status_read A2 done B $revision_data_4 Y status_data_4]
attach $read_data_4 D [signal status_data_4]

# REVISION bit 0 moves from its low tie to its high tie
set revision_and [find_inst revision_b00_and]
set revision_low [find_inst revision_b00_lo]
set revision_high [find_inst revision_b00_hi]
set revision_net [$block findNet revision_b00]
if {$revision_net eq "NULL" || [[$revision_low findITerm L] getNet] ne $revision_net} {
  flow_fail "eco: revision_b00 is not driven by revision_b00_lo"
}
touch $revision_net
foreach inst [list $revision_and $revision_low $revision_high] {
  $inst setDoNotTouch 0
}
[$revision_low findITerm L] disconnect
attach $revision_high H $revision_net

# scan: the new flip-flops join chains of their own clock beside them, and
# four core flip-flops leave chain 31, the only chain with fabric flip-flops,
# for chains of their own clock nearby, so that no chain grows by more than one
read_chains $scan_chains

proc chain_of {inst} {
  for {set chain 0} {$chain < [llength $::chains]} {incr chain} {
    if {$inst in [lindex $::chains $chain]} {
      return $chain
    }
  }
  flow_fail "eco: [$inst getName] is in no scan chain"
}

proc member {name} {
  set inst [find_inst $name]
  chain_of $inst
  return $inst
}

proc unstitch {flop} {
  set chain [chain_of $flop]
  set input [[$flop findITerm SI] getNet]
  set sink [dict get $::scan_next [$flop getName]]
  touch [$sink getNet]
  $sink disconnect
  $sink connect $input
  touch $input
  [$flop findITerm SI] disconnect
  dict set ::scan_next [scan_source $input] $sink
  dict unset ::scan_next [$flop getName]
  set members [lindex $::chains $chain]
  lset ::chains $chain [lsearch -all -inline -exact -not $members $flop]
}

# the scan enable of the neighbour that the flip-flop is stitched before
proc join_chain {flop after_name} {
  set after [member $after_name]
  set chain [chain_of $after]
  set sink [dict get $::scan_next [$after getName]]
  attach $flop SE [[[$sink getInst] findITerm SE] getNet]
  touch [[$flop findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  stitch $flop $chain $after
  puts "eco scan: [$flop getName] into chain $chain after $after_name"
}

foreach {flop after} {
  {u_input_port.beat0_data\[166\]$_DFF_P_} {u_input_port.beat0_data\[136\]$_DFF_P_}
  {u_input_port.beat1_data\[71\]$_DFF_P_} {u_buf_gain01.read_data\[86\]$_DFF_P_}
  {u_input_port.lane_gain\[174\]$_DFF_P_} {u_buf_gain23.read_data\[29\]$_DFF_P_}
  {u_buf_gain23.read_data\[33\]$_DFF_P_} {u_detector.g_lane\[0\].u_lane.carry_4\[46\]$_DFF_P_}
} {
  set inst [member $flop]
  if {[chain_of $inst] != 31} {
    flow_fail "eco: $flop is not in chain 31"
  }
  unstitch $inst
  join_chain $inst $after
}
join_chain $acknowledge_first {u_apriori_port.write_notice$_DFF_P_}
join_chain $acknowledge {u_detector.g_lane\[1\].u_lane.side_4\[2\]$_DFF_P_}
join_chain $request {u_pass_control.transport_layers\[1\]$_DFFE_PP_}
join_chain $pending {u_detector.g_lane\[0\].u_lane.u_reciprocal.matched_i\[16\]$_DFF_P_}
join_chain $seen_first {u_regfile.modulation\[0\]$_DFFE_PP_}
join_chain $seen [$seen_first getName]
join_chain $seen_last [$seen getName]
join_chain $done [$seen_last getName]

set lengths [lmap members $chains { llength $members }]
if {[::tcl::mathfunc::max {*}$lengths] - [::tcl::mathfunc::min {*}$lengths] > 1} {
  flow_fail "eco: chain lengths $lengths differ by more than one"
}
set report [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

# every pin of a used spare is on a net of the change or on its cluster's tie
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm getNet] eq "NULL"} {
      flow_fail "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
  puts "eco used: [$inst getName] [[$inst getMaster] getName]"
}

# nets whose pins changed lose their wires and are routed again
set rerouted 0
set routed_list [open $stage_dir/rerouted.txt w]
foreach net [dict values $touched] {
  puts $routed_list [$net getName]
  if {![dict exists $start_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
close $routed_list
puts "eco: [llength $used_spares] spares used, [llength $eco_nets] nets added, $rerouted start nets to route again"
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# no cell was added, removed, moved, resized or turned
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    flow_fail "eco: cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    flow_fail "eco: cell $name moved or changed"
  }
  dict unset before $name
}
if {[dict size $before]} {
  flow_fail "eco: cells removed: [dict keys $before]"
}

# no repair may use or remove them
foreach inst [concat $used_spares [list $revision_and $revision_low $revision_high]] {
  $inst setDoNotTouch 1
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
