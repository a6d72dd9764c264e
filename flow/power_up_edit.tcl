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

# the fabric's synchronized reset into the core, beside the request's
# synchronizer; a scan flip-flop keeps its sibling's scan enable
proc power_up_flop {name sibling} {
  set output [new_net flop]
  set pins [list CLK [pin_net $sibling CLK] QN $output]
  if {[[find_inst $sibling] findITerm SE] ne "NULL"} {
    lappend pins SE [pin_net $sibling SE]
  }
  new_cell [[[find_inst $sibling] getMaster] getName] $name $pins $sibling
  return $output
}
set running_first u_config_sync.u_fabric_running_sync.first_stage\$_SDFF_PP0_
set running u_config_sync.u_fabric_running_sync.data_out\$_SDFF_PP0_
set seen u_config_sync.fabric_seen\$_DFF_P_
set running_first_q [power_up_flop $running_first $first]
set running_q [power_up_flop $running $sample]
set seen_q [power_up_flop $seen $acknowledge]

# each next state from the second stage's logic or the acknowledge's: the
# first stage's inverted output gives way to hreset, then to the new first
# stage, and the synchronized request's to the inverted permission
# in shift, test_mode takes hresetn straight to hreset and the tester drives
# it with hclk, so a chain of buffers holds the new first stage's input
set delayed $hreset
for {set stage 0} {$stage < 8} {incr stage} {
  set delayed [gate BUFx2_ASAP7_75t_R [list A $delayed]]
}
[[find_inst $running_first] findITerm D] connect \
  [clone_cone [pin_net $sample D] [dict create [[pin_net $first QN] getName] $delayed]]
[[find_inst $running] findITerm D] connect \
  [clone_cone [pin_net $sample D] [dict create [[pin_net $first QN] getName] $running_first_q]]
set barred [gate AND2x2_ASAP7_75t_R [list A $seen_q B $running_q]]
set sample_q [pin_net $sample QN]
[[find_inst $seen] findITerm D] connect \
  [clone_cone [pin_net $acknowledge D] [dict create [$sample_q getName] $barred]]

# every functional reader of the synchronized request sees it only with permission
set moved [split_net $sample_q]
new_cell OR2x2_ASAP7_75t_R "" [list A $sample_q B $barred Y $moved]
set power_up_flops [list [find_inst $running_first] [find_inst $running] [find_inst $seen]]
