source flow/setup.tcl
source flow/tree_constraints.tcl
source flow/eco_edit.tcl

# the start layout as it stands
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# the start's extraction, for the slack that a scan stitch may spend
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set output_slack [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == output"] {
  dict set output_slack [get_full_name $pin] [get_property $pin slack_max]
}

remove_fillers
global_route -start_incremental

set eco_section sideband

# flip-flops of the sign, each beside a sibling of the same clock, reset and enable
set flops {
  u_regfile.sign$_DFFE_PP_                 u_regfile.modulation\[0\]$_DFFE_PP_
  u_config_sync.held_sign$_DFF_P_          u_config_sync.held_modulation\[0\]$_DFF_P_
  u_config_sync.captured_sign$_DFF_P_      u_config_sync.captured_modulation\[0\]$_DFF_P_
  u_config_sync.sign$_DFFE_PP_             u_config_sync.modulation\[0\]$_DFFE_PP_
  u_pass_control.batch_sign$_DFFE_PP_      u_pass_control.batch_modulation\[0\]$_DFFE_PP_
  u_pass_control.access_sign$_DFFE_PP_     u_pass_control.access_modulation\[0\]$_DFFE_PP_
  u_pass_control.transport_sign$_DFFE_PP_  u_pass_control.transport_modulation\[0\]$_DFFE_PP_
  u_pass_control.detector_sign$_DFFE_PP_   u_pass_control.detector_modulation\[0\]$_DFFE_PP_
}
for {set stage 3} {$stage <= 14} {incr stage} {
  lappend flops "u_detector.tag\\\[$stage\\\]\\\[5\\\]\$_DFF_P_" "u_detector.tag\\\[$stage\\\]\\\[0\\\]\$_DFF_P_"
}
lappend flops {*}{
  u_detector.out_sign$_DFF_P_              u_detector.out_last$_DFF_P_
  u_reorder_out.permuted_sign$_DFFE_PP_    u_reorder_out.permuted_last$_DFFE_PP_
  u_reorder_out.row_sign$_DFFE_PP_         u_reorder_out.row_last$_DFFE_PP_
  u_llr_port.head_sign$_DFF_P_             u_llr_port.head_data\[0\]$_DFF_P_
  u_llr_port.tail_sign$_DFF_P_             u_llr_port.tail_data\[0\]$_DFF_P_
}
set sign [dict create]
foreach {name sibling} $flops {
  dict set sign $name [new_flop $name $sibling]
}
proc sign_of {name} {
  dict get $::sign $name
}

# next state of each, from its sibling's logic with the sibling's inputs
# replaced by the sign's
# (the sibling's own output, where it holds its value, becomes the sign's)
proc sign_input {name sibling replaced} {
  set subst [dict create [[pin_net $sibling QN] getName] [sign_of $name]]
  set required {}
  foreach {from to} $replaced {
    set key [expr {[string match *_p_odb__db* $from] ? [$from getName] : $from}]
    dict set subst $key $to
    lappend required $key
  }
  [[find_inst $name] findITerm D] connect [clone_cone [pin_net $sibling D] $subst $required]
}
proc q {name} {
  pin_net $name QN
}
# the write data of bit 4 also reaches the enable (MOD = 3 is refused), so
# only the data input of the last gate takes bit 12, through a copy of bit 4's
# input buffer
foreach iterm [[port_net hwdata\[4\]] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set buffered_4 [[[$iterm getInst] findITerm Y] getNet]
  }
}
set buffered_12 [clone_cone $buffered_4 [dict create hwdata\[4\] [port_net hwdata\[12\]]]]
set data_4 [pin_net u_regfile.modulation\\\[0\\\]\$_DFFE_PP_ D]
sign_input u_regfile.sign\$_DFFE_PP_ u_regfile.modulation\\\[0\\\]\$_DFFE_PP_ \
  [list [reading_pin $data_4 $buffered_4] $buffered_12]
sign_input u_config_sync.held_sign\$_DFF_P_ u_config_sync.held_modulation\\\[0\\\]\$_DFF_P_ \
  [list [q u_regfile.modulation\\\[0\\\]\$_DFFE_PP_] [sign_of u_regfile.sign\$_DFFE_PP_]]
sign_input u_config_sync.captured_sign\$_DFF_P_ u_config_sync.captured_modulation\\\[0\\\]\$_DFF_P_ \
  [list [q u_config_sync.held_modulation\\\[0\\\]\$_DFF_P_] [sign_of u_config_sync.held_sign\$_DFF_P_]]
sign_input u_config_sync.sign\$_DFFE_PP_ u_config_sync.modulation\\\[0\\\]\$_DFFE_PP_ \
  [list [q u_config_sync.captured_modulation\\\[0\\\]\$_DFF_P_] [sign_of u_config_sync.captured_sign\$_DFF_P_]]
sign_input u_pass_control.batch_sign\$_DFFE_PP_ u_pass_control.batch_modulation\\\[0\\\]\$_DFFE_PP_ \
  [list [q u_config_sync.modulation\\\[0\\\]\$_DFFE_PP_] [sign_of u_config_sync.sign\$_DFFE_PP_]]
sign_input u_pass_control.access_sign\$_DFFE_PP_ u_pass_control.access_modulation\\\[0\\\]\$_DFFE_PP_ \
  [list [q u_pass_control.batch_modulation\\\[0\\\]\$_DFFE_PP_] [sign_of u_pass_control.batch_sign\$_DFFE_PP_]]
sign_input u_pass_control.transport_sign\$_DFFE_PP_ u_pass_control.transport_modulation\\\[0\\\]\$_DFFE_PP_ \
  [list [q u_pass_control.access_modulation\\\[0\\\]\$_DFFE_PP_] [sign_of u_pass_control.access_sign\$_DFFE_PP_]]
sign_input u_pass_control.detector_sign\$_DFFE_PP_ u_pass_control.detector_modulation\\\[0\\\]\$_DFFE_PP_ \
  [list [q u_pass_control.transport_modulation\\\[0\\\]\$_DFFE_PP_] [sign_of u_pass_control.transport_sign\$_DFFE_PP_]]
set previous_last [q u_pass_control.detector_last\$_DFFE_PP_]
set previous_sign [sign_of u_pass_control.detector_sign\$_DFFE_PP_]
for {set stage 3} {$stage <= 14} {incr stage} {
  set name "u_detector.tag\\\[$stage\\\]\\\[5\\\]\$_DFF_P_"
  set sibling "u_detector.tag\\\[$stage\\\]\\\[0\\\]\$_DFF_P_"
  sign_input $name $sibling [list $previous_last $previous_sign]
  set previous_last [q $sibling]
  set previous_sign [sign_of $name]
}
sign_input u_detector.out_sign\$_DFF_P_ u_detector.out_last\$_DFF_P_ [list $previous_last $previous_sign]
sign_input u_reorder_out.permuted_sign\$_DFFE_PP_ u_reorder_out.permuted_last\$_DFFE_PP_ \
  [list [q u_detector.out_last\$_DFF_P_] [sign_of u_detector.out_sign\$_DFF_P_]]
sign_input u_reorder_out.row_sign\$_DFFE_PP_ u_reorder_out.row_last\$_DFFE_PP_ \
  [list [q u_reorder_out.permuted_last\$_DFFE_PP_] [sign_of u_reorder_out.permuted_sign\$_DFFE_PP_]]
set row_sign [sign_of u_reorder_out.row_sign\$_DFFE_PP_]
set row_low [q u_reorder_out.row\\\[0\\\]\$_DFF_P_]
set row_high [q u_reorder_out.row\\\[96\\\]\$_DFF_P_]
sign_input u_llr_port.tail_sign\$_DFF_P_ u_llr_port.tail_data\\\[0\\\]\$_DFF_P_ \
  [list $row_low $row_sign $row_high $row_sign]
sign_input u_llr_port.head_sign\$_DFF_P_ u_llr_port.head_data\\\[0\\\]\$_DFF_P_ \
  [list [q u_llr_port.tail_data\\\[0\\\]\$_DFF_P_] [sign_of u_llr_port.tail_sign\$_DFF_P_] $row_low $row_sign $row_high $row_sign]

set eco_section llr

# the sign of the beat that the output register takes, as that register selects its data
set head_sign [sign_of u_llr_port.head_sign\$_DFF_P_]
set subst [dict create [[q u_llr_port.head_data\\\[0\\\]\$_DFF_P_] getName] $head_sign \
  [$row_low getName] $row_sign [$row_high getName] $row_sign]
set output_sign [clone_cone [pin_net u_llr_port.llr_data\\\[0\\\]\$_DFF_P_ D] $subst]
puts "eco: output sign on [$output_sign getName]"

# extrinsic negation ahead of the output register
for {set position 0} {$position < 12} {incr position} {
  set values {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend values [pin_net "u_llr_port.llr_data\\\[[expr {8 * $position + $bit}]\\\]\$_DFF_P_" D]
  }
  negate_llr $values 0 0 $output_sign R
}

set eco_section apriori

# a-priori negation between the banks' read registers and the reorder; the
# registers' outputs are inverted, and -128 gives +127
set bank_sign [gate INVx2_ASAP7_75t_R [list A [q u_pass_control.transport_sign\$_DFFE_PP_]]]
foreach bank {0 1 2} {
  for {set position 0} {$position < 8} {incr position} {
    set values {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend values [q "u_buf_apriori$bank.read_data\\\[[expr {8 * $position + $bit}]\\\]\$_DFF_P_"]
    }
    negate_llr $values 1 1 $bank_sign R
  }
}

set eco_section regfile

# register file: REVISION reads, and SIGN in CONFIG
# a literal holds when the register's QN is low, an inverted one when it is high
proc register_q {name} {
  q "u_regfile.$name"
}
set high {state\[0\]$_DFFE_PP_ request_size\[1\]$_DFF_P_ request_address\[2\]$_DFF_P_ request_address\[4\]$_DFF_P_}
set low {state\[1\]$_DFFE_PP_ request_write$_DFF_P_ request_size\[0\]$_DFF_P_ request_size\[2\]$_DFF_P_
  request_address\[0\]$_DFF_P_ request_address\[1\]$_DFF_P_ request_address\[3\]$_DFF_P_ request_address\[5\]$_DFF_P_
  request_address\[6\]$_DFF_P_ request_address\[7\]$_DFF_P_ request_address\[8\]$_DFF_P_ request_address\[9\]$_DFF_P_
  request_address\[10\]$_DFF_P_ request_address\[11\]$_DFF_P_}
set high_nets [lmap name $high { register_q $name }]
set low_nets [lmap name $low { register_q $name }]
lappend low_nets [q u_fabric_reset_pipeline.reset_out\$_DFF_P_]
set any_high [gate OR4x1_ASAP7_75t_R [list A [lindex $high_nets 0] B [lindex $high_nets 1] C [lindex $high_nets 2] D [lindex $high_nets 3]]]
set all_low_a [gate AND5x1_ASAP7_75t_R [list A [lindex $low_nets 0] B [lindex $low_nets 1] C [lindex $low_nets 2] D [lindex $low_nets 3] E [lindex $low_nets 4]]]
set all_low_b [gate AND5x1_ASAP7_75t_R [list A [lindex $low_nets 5] B [lindex $low_nets 6] C [lindex $low_nets 7] D [lindex $low_nets 8] E [lindex $low_nets 9]]]
set all_low_c [gate AND5x1_ASAP7_75t_R [list A [lindex $low_nets 10] B [lindex $low_nets 11] C [lindex $low_nets 12] D [lindex $low_nets 13] E [lindex $low_nets 14]]]
set all_low [gate AND3x1_ASAP7_75t_R [list A $all_low_a B $all_low_b C $all_low_c]]
set none_high [gate INVx1_ASAP7_75t_R [list A $any_high]]
set revision_read [gate AND2x2_ASAP7_75t_R [list A $all_low B $none_high]]

# a REVISION read in its wait state ends with OKAY, unless a new address phase comes first
set address_phase [pin_net u_regfile.u_address_gate.u_icg ENA]
set no_address_phase [gate INVx1_ASAP7_75t_R [list A $address_phase]]
set revision_done [gate AND2x2_ASAP7_75t_R [list A $revision_read B $no_address_phase]]
set revision_open [gate INVx1_ASAP7_75t_R [list A $revision_done]]
foreach name {state\[0\]$_DFFE_PP_ state\[1\]$_DFFE_PP_ hresp$_DFFE_PP_} {
  set net [pin_net u_regfile.$name D]
  set moved [split_net $net]
  new_cell AND2x2_ASAP7_75t_R "" [list A $net B $revision_open Y $moved]
}
set net [pin_net u_regfile.hreadyout\$_DFFE_PP_ D]
set moved [split_net $net]
new_cell OR2x2_ASAP7_75t_R "" [list A $net B $revision_done Y $moved]
foreach bit {0 8} {
  set net [pin_net "u_regfile.hrdata\\\[$bit\\\]\$_DFF_P_" D]
  set moved [split_net $net]
  new_cell OR2x2_ASAP7_75t_R "" [list A $net B $revision_read Y $moved]
}

# SIGN reads as LENGTH bit 1 does, with the register replaced
set subst [dict create [[register_q length\\\[1\\\]\$_DFFE_PP_] getName] [sign_of u_regfile.sign\$_DFFE_PP_]]
set sign_read [clone_cone [pin_net u_regfile.hrdata\\\[17\\\]\$_DFF_P_ D] $subst]
set net [pin_net u_regfile.hrdata\\\[12\\\]\$_DFF_P_ D]
set moved [split_net $net]
new_cell OR2x2_ASAP7_75t_R "" [list A $net B $sign_read Y $moved]

# places near the cells each connects to, then buffers for the sign's readers
place_new_cells 6
set eco_section llr
buffer_readers $output_sign BUFx4_ASAP7_75t_R 14
set eco_section apriori
buffer_readers $bank_sign BUFx4_ASAP7_75t_R 16

# scan: every new flip-flop joins the nearest chain that has room
read_chains $scan_chains
stitch_new_flops [lmap name [dict keys $sign] { find_inst $name }] $scan_chains
set report [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

# only new cells move in legalization, into free sites near their places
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
