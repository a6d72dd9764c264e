source flow/setup.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set reach 20.0
set pair_reach 2.0
set cluster_spread 10.0
set spare_flop SDFHx1_ASAP7_75t_R
set spare_buffer BUFx4_ASAP7_75t_R
set flop_units {u_regfile u_pass_control u_config_sync}
set unit_flops 6
set type_order {flop nand2 nor2 aoi oai xor2 xnor2 inv buf tiehi tielo and2 or2 ao oa}
set broken {}

proc verdict {rule ok summary} {
  puts "spares $rule: $summary, [expr {$ok ? {pass} : {FAIL}}]"
  if {!$ok} {
    lappend ::broken $rule
  }
}

proc microns {value} {
  format %.2f [expr {$value / $::units}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the longer names come first, so that AOI is not taken for AO
proc cell_type {master} {
  foreach {pattern type} {
    SDFH* flop NAND2* nand2 NOR2* nor2 AOI* aoi OAI* oai XOR2* xor2 XNOR2* xnor2
    INV* inv BUF* buf TIEHI* tiehi TIELO* tielo AND2* and2 OR2* or2 AO* ao OA* oa
  } {
    if {[string match $pattern $master]} {
      return $type
    }
  }
  return ""
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# a net with no pin but this one and no port counts as open
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set others [$net getBTerms]
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  return $others
}

proc list_faults {faults} {
  foreach fault [lrange $faults 0 19] {
    puts "spares fault $fault"
  }
  if {[llength $faults] > 20} {
    puts "spares fault ... [expr {[llength $faults] - 20}] more"
  }
}

# cells by kind
set spares {}
set revision_ties [dict create]
set core_cells {}
set macros {}
set placed 0
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  if {$master in $filler_cells || $master eq $tap_cell} continue
  incr placed
  # the ties that a layout stage added (releases 1.2 and 1.3), or those that
  # the rtl instantiates (release 2.0)
  if {[regexp {^revision_b([0-9]{2})_(hi|lo)$} $name -> bit side]} {
    dict set revision_ties $bit $side $inst
  } elseif {[regexp {^u_regfile\.g_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_(hi|lo)$} $name -> bit side]} {
    dict set revision_ties [format %02d $bit] $side $inst
  } elseif {[string match spare_* $name]} {
    if {[regexp {^spare_([^_]+)_.+$} $name -> cluster] && [cell_type $master] ne ""} {
      lappend spares $inst
    } else {
      lappend misnamed "$name ($master) has no cluster, role or listed type"
    }
  } else {
    lappend core_cells $inst
  }
}

# a spare is in use once an output drives a net or an input leaves the ties
# of its cluster; the free ones keep the rules of release 1.2
proc tie_driven {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other getIoType] ne "OUTPUT"} continue
    set inst [$other getInst]
    return [expr {[cell_type [[$inst getMaster] getName]] in {tiehi tielo} && [string match spare_${cluster}_* [$inst getName]]}]
  }
  return 0
}

set used [dict create]
foreach inst $spares {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  set type [cell_type [[$inst getMaster] getName]]
  if {$type in {tiehi tielo}} continue
  set function {}
  foreach iterm [signal_pins $inst] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[llength [loads $iterm]]} {
        lappend function "$pin [[$iterm getNet] getName]"
      }
    } elseif {![tie_driven $iterm $cluster]} {
      lappend function "$pin [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]"
    }
  }
  if {[llength $function]} {
    dict set used $inst $function
  }
}
set free_spares [lmap inst $spares { if {[dict exists $used $inst]} continue; set inst }]
dict for {inst function} $used {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  puts "spares used $cluster [$inst getName] [cell_type [[$inst getMaster] getName]]: [join $function {, }]"
}

# rule 1, spares by cluster and type
set clusters [dict create]
set by_master [dict create]
foreach inst $spares {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  set master [[$inst getMaster] getName]
  dict lappend clusters $cluster $inst
  dict incr by_master $master
}
set cluster_centre [dict create]
set cluster_types [dict create]
foreach cluster [lsort [dict keys $clusters]] {
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  set counts [dict create]
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
    set master [[$inst getMaster] getName]
    dict incr counts [cell_type $master]
    dict incr counts $master
  }
  dict set cluster_centre $cluster [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  dict set cluster_types $cluster $counts
  set listed {}
  foreach type $type_order {
    if {[dict exists $counts $type]} {
      lappend listed "[dict get $counts $type] $type"
    }
  }
  lassign [dict get $cluster_centre $cluster] x y
  puts "spares cluster $cluster at [microns $x] [microns $y]: [join $listed {, }] (span [microns [expr {$right - $left}]] x [microns [expr {$top - $bottom}]] um)"
}
foreach master [lsort [dict keys $by_master]] {
  puts "spares master $master: [dict get $by_master $master]"
}
list_faults $misnamed
verdict "1 list" [expr {[llength $spares] > 0 && ![llength $misnamed]}] \
  "[llength $spares] spares in [dict size $clusters] clusters, [dict size $used] in use, [llength $free_spares] free, [llength $misnamed] named or typed outside the convention"

# from here on a cluster counts only its free cells
set all_clusters $clusters
set clusters [dict create]
foreach inst $free_spares {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster $inst
}
set used_clusters [lsort -unique [lmap inst [dict keys $used] { regexp -inline {^spare_[^_]+} [$inst getName] }]]
foreach cluster [dict keys $clusters] {
  set counts [dict create]
  foreach inst [dict get $clusters $cluster] {
    set master [[$inst getMaster] getName]
    dict incr counts [cell_type $master]
    dict incr counts $master
  }
  dict set cluster_types $cluster $counts
}

# rule 2, complete clusters
set complete {}
set incomplete {}
set spread_worst 0.0
set spread_cluster none
foreach cluster [lsort [dict keys $clusters]] {
  set counts [dict get $cluster_types $cluster]
  set missing {}
  foreach need [list $spare_flop nand2 nor2 aoi oai {xor2 xnor2} inv $spare_buffer tiehi tielo] {
    set found 0
    foreach key $need {
      if {[dict exists $counts $key]} {
        incr found [dict get $counts $key]
      }
    }
    if {!$found} {
      lappend missing [join $need " or "]
    }
  }
  # a cluster is of use only if its cells lie together, so that a cell
  # within reach of the centre is within reach of every spare
  set spread 0.0
  foreach inst [dict get $clusters $cluster] {
    set spread [expr {max($spread, [distance [centre $inst] [dict get $cluster_centre $cluster]])}]
  }
  if {$spread > $spread_worst} {
    set spread_worst $spread
    set spread_cluster $cluster
  }
  if {$spread > $cluster_spread * $units} {
    lappend missing "cells within $cluster_spread um of its centre (one at [microns $spread] um)"
  }
  if {[llength $missing] && "spare_$cluster" in $used_clusters} {
    puts "spares in use $cluster: its free cells lack [join $missing {, }]"
  } elseif {[llength $missing]} {
    lappend incomplete "cluster $cluster lacks [join $missing {, }]"
  } else {
    lappend complete $cluster
  }
}
list_faults $incomplete
verdict "2 complete" [expr {[llength $complete] > 0 && ![llength $incomplete]}] \
  "[llength $complete] of [dict size $clusters] clusters complete, farthest spare [microns $spread_worst] um from its centre in $spread_cluster (limit $cluster_spread um)"

# rule 3, every core cell near a complete cluster
set centres {}
foreach cluster $complete {
  lappend centres [dict get $cluster_centre $cluster]
}
set worst 0.0
set worst_cell none
set far 0
if {[llength $centres]} {
  foreach inst $core_cells {
    lassign [centre $inst] x y
    set nearest inf
    foreach point $centres {
      set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell "[$inst getName] at [microns $x] [microns $y]"
    }
    if {$nearest > $reach * $units} {
      incr far
    }
  }
  if {[dict size $used]} {
    # after a change the reach is the inventory for the next one
    puts "spares inventory reach: $far of [llength $core_cells] cells have no complete cluster within $reach um, worst [microns $worst] um, $worst_cell"
    verdict "3 reach" 1 \
      "inventory after [dict size $used] spares in use: $far of [llength $core_cells] cells over $reach um, worst [microns $worst] um"
  } else {
    verdict "3 reach" [expr {!$far}] \
      "worst [microns $worst] um, $worst_cell, $far of [llength $core_cells] cells over $reach um"
  }
} else {
  verdict "3 reach" 0 "no complete cluster to measure [llength $core_cells] cells against"
}

# rule 4, flip-flop clusters near the control units
set flop_clusters {}
foreach cluster [dict keys $clusters] {
  set counts [dict get $cluster_types $cluster]
  if {[dict exists $counts flop] && [dict get $counts flop] >= $unit_flops} {
    lappend flop_clusters $cluster
  }
}
set near_units 0
set unit_worst none
foreach unit $flop_units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $core_cells {
    if {[string match $unit.* [$inst getName]]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    puts "spares unit $unit: no cells"
    continue
  }
  set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set nearest inf
  set nearest_cluster none
  foreach cluster $flop_clusters {
    set gap [distance $point [dict get $cluster_centre $cluster]]
    if {$gap < $nearest} {
      set nearest $gap
      set nearest_cluster $cluster
    }
  }
  if {$nearest_cluster eq "none"} {
    puts "spares unit $unit at [microns [lindex $point 0]] [microns [lindex $point 1]]: no cluster of $unit_flops flip-flops"
    continue
  }
  puts "spares unit $unit at [microns [lindex $point 0]] [microns [lindex $point 1]]: [microns $nearest] um to cluster $nearest_cluster"
  set near_flops {}
  foreach inst $free_spares {
    if {[cell_type [[$inst getMaster] getName]] eq "flop" && [distance $point [centre $inst]] <= $reach * $units} {
      lappend near_flops [$inst getName]
    }
  }
  puts "spares inventory $unit: [llength $near_flops] free flip-flops within $reach um: [join $near_flops { }]"
  set unit_worst [expr {$unit_worst eq "none" ? $nearest : max($unit_worst, $nearest)}]
  if {$nearest <= $reach * $units} {
    incr near_units
  }
}
verdict "4 flop clusters" [expr {[dict size $used] || $near_units == [llength $flop_units]}] \
  "$near_units of [llength $flop_units] units within $reach um of the [llength $flop_clusters] clusters of $unit_flops or more flip-flops, worst [expr {$unit_worst eq "none" ? "none" : "[microns $unit_worst] um"}]"

# rule 5, connections
set faults {}
set outputs 0
set open_outputs 0
set inputs 0
set tied_inputs 0
set clocks 0
set tied_clocks 0
set scan_pins 0
set tied_scan_pins 0
set tie_nets 0
foreach inst $free_spares {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  set type [cell_type [[$inst getMaster] getName]]
  foreach iterm [signal_pins $inst] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_name [[$iterm getMTerm] getName]

    if {$type in {tiehi tielo}} {
      set others [loads $iterm]
      if {![llength $others]} continue
      incr tie_nets
      foreach other $others {
        if {[$other getTypeName] eq "dbBTerm" || ![string match spare_${cluster}_* [[$other getInst] getName]]} {
          lappend faults "$pin reaches [$other getName] outside cluster $cluster"
        }
      }
      continue
    }

    if {[$iterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {[llength [loads $iterm]]} {
        lappend faults "$pin drives [[$iterm getNet] getName]"
      } else {
        incr open_outputs
      }
      continue
    }

    incr inputs
    if {$pin_name eq "CLK"} {
      incr clocks
    }
    if {$type eq "flop" && $pin_name in {SI SE}} {
      incr scan_pins
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$pin is unconnected"
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lappend drivers $other
      }
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] \
        || [cell_type [[[$driver getInst] getMaster] getName]] ni {tiehi tielo} \
        || ![string match spare_${cluster}_* [[$driver getInst] getName]]} {
      lappend faults "$pin is on [$net getName], not on a tie of cluster $cluster"
      continue
    }
    incr tied_inputs
    if {$pin_name eq "CLK"} {
      incr tied_clocks
    }
    if {$type eq "flop" && $pin_name in {SI SE}} {
      incr tied_scan_pins
    }
  }
}
list_faults $faults
verdict "5 connections" [expr {[llength $spares] > 0 && ![llength $faults]}] \
  "free spares: $open_outputs of $outputs outputs open, $tied_inputs of $inputs inputs tied in their cluster, $tied_clocks of $clocks clocks tied, $tied_scan_pins of $scan_pins SI and SE tied, $tie_nets tie nets, [llength $faults] faults"

# rule 6, dont_touch
set kept_spares 0
set kept_ties 0
set ties 0
set faults {}
foreach inst $spares {
  if {[$inst isDoNotTouch]} {
    incr kept_spares
  } else {
    lappend faults "[$inst getName] is not dont_touch"
  }
}
dict for {bit pair} $revision_ties {
  dict for {side inst} $pair {
    incr ties
    if {[$inst isDoNotTouch]} {
      incr kept_ties
    } else {
      lappend faults "[$inst getName] is not dont_touch"
    }
  }
}
list_faults $faults
verdict "6 dont_touch" [expr {[llength $spares] > 0 && ![llength $faults]}] \
  "$kept_spares of [llength $spares] spares and $kept_ties of $ties revision ties marked"

# rule 7, keep-outs of the SRAMs and placement blockages
set halo_x [expr {$macro_halo_x * $units}]
set halo_y [expr {$macro_halo_y * $units}]
set blockages [$block getBlockages]
set faults {}
set closest inf
foreach inst $spares {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set near [$macro getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$gap_x < $halo_x && $gap_y < $halo_y} {
      lappend faults "[$inst getName] lies in the halo of [$macro getName]"
    }
    set closest [expr {min($closest, max($gap_x, $gap_y))}]
  }
  foreach blockage $blockages {
    set near [$blockage getBBox]
    if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      lappend faults "[$inst getName] overlaps the placement blockage at [microns [$near xMin]] [microns [$near yMin]]"
    }
  }
}
list_faults $faults
set closest_text [expr {$closest eq "inf" ? "none" : "[microns [expr {max($closest, 0)}]] um"}]
verdict "7 keep-out" [expr {[llength $spares] > 0 && ![llength $faults]}] \
  "[llength $faults] spares unplaced, in a halo ($macro_halo_x x $macro_halo_y um) or on one of [llength $blockages] blockages, nearest SRAM $closest_text"

# rule 8, pin access
# the router keeps no access points in the database after detailed routing, and
# its pin access step passes over a pin without a net. where a spare pin has
# none, each open pin is put on a net of its own and the step runs again on the
# final placement. dont_touch is lifted for the connection and restored, and
# the database is never written. the points come from the cell views, the rows,
# the tracks and the neighbouring cells, not from the routed wires, so a point
# that a wire of another net covers today still counts
set pins {}
set held 0
foreach inst $spares {
  foreach iterm [signal_pins $inst] {
    lappend pins $iterm
    if {[llength [$iterm getAccessPoints]]} {
      incr held
    }
  }
}
set access_error ""
if {$held < [llength $pins]} {
  set scratch_nets {}
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} continue
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set net [odb::dbNet_create $block spare_access_[llength $scratch_nets]]
    if {$net eq "NULL"} {
      set access_error "no scratch net for [$inst getName]"
      break
    }
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend scratch_nets $net
  }
  if {$access_error eq "" && [catch {pin_access} message]} {
    set access_error $message
  }
  foreach net $scratch_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
    }
    odb::dbNet_destroy $net
  }
  if {$access_error ne ""} {
    puts "spares pin access could not run: $access_error"
  }
}
set faults {}
foreach iterm $pins {
  if {![llength [$iterm getAccessPoints]]} {
    lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
  }
}
list_faults $faults
verdict "8 pin access" [expr {[llength $pins] > 0 && ![llength $faults] && $access_error eq ""}] \
  "[expr {[llength $pins] - [llength $faults]}] of [llength $pins] spare signal pins with an access point, $held held in the database"

# rule 9, revision ties
proc single_reader {net} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend readers $iterm
    }
  }
  if {[llength [$net getBTerms]] || [llength $readers] != 1} {
    return ""
  }
  return [lindex $readers 0]
}

proc own_register {tie_output bit} {
  set prefix "u_regfile.hrdata\\\[$bit\\\]\$_"
  set net [$tie_output getNet]
  for {set step 0} {$step < 3} {incr step} {
    set reader [single_reader $net]
    if {$reader eq ""} {
      return "net [$net getName] has more than one reader"
    }
    set inst [$reader getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]] && [[$reader getMTerm] getName] eq "D"} {
        return ""
      }
      return "reaches [$inst getName]/[[$reader getMTerm] getName]"
    }
    if {$step > 0 && ![string match OR2* $master] && ![dict exists $::used $inst]} {
      return "passes through [$inst getName] ($master)"
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return "[$inst getName] drives nothing"
    }
  }
  return "does not reach its read register within two gates"
}

set faults {}
set value 0
set known 0
set pair_worst 0.0
set load_worst 0.0
set load_pair none
for {set bit 0} {$bit < 16} {incr bit} {
  set key [format %02d $bit]
  set pair [expr {[dict exists $revision_ties $key] ? [dict get $revision_ties $key] : {}}]
  if {![dict exists $pair hi] || ![dict exists $pair lo]} {
    lappend faults "bit $key lacks revision_b${key}_hi or revision_b${key}_lo"
    continue
  }
  set driving {}
  foreach side {hi lo} expected {tiehi tielo} {
    set inst [dict get $pair $side]
    if {[cell_type [[$inst getMaster] getName]] ne $expected} {
      lappend faults "[$inst getName] is a [[$inst getMaster] getName]"
    }
    set output [lindex [signal_pins $inst] 0]
    if {[llength [loads $output]]} {
      lappend driving $side $output
    }
  }
  set gap [distance [centre [dict get $pair hi]] [centre [dict get $pair lo]]]
  set pair_worst [expr {max($pair_worst, $gap)}]
  if {$gap > $pair_reach * $units} {
    lappend faults "bit $key ties lie [microns $gap] um apart"
  }
  if {[llength $driving] != 2} {
    lappend faults "bit $key has [expr {[llength $driving] / 2}] ties that drive a net"
    continue
  }
  lassign $driving side output
  set cells 0
  foreach other [loads $output] {
    if {[$other getTypeName] ne "dbITerm" || [$other getIoType] ne "INPUT"} continue
    set load [$other getInst]
    if {[cell_type [[$load getMaster] getName]] in {tiehi tielo}} continue
    incr cells
    set reach_gap [distance [centre [$output getInst]] [centre $load]]
    if {$reach_gap > $load_worst} {
      set load_worst $reach_gap
      set load_pair "[[$output getInst] getName] to [$load getName]"
    }
  }
  if {!$cells} {
    lappend faults "bit $key drives no cell"
    continue
  }

  # a metal change of the tie must set its own bit and no other: the tie's
  # gate reaches only the data pin of that bit's read register, through at
  # most one OR gate
  set reached [own_register $output $bit]
  if {$reached ne ""} {
    lappend faults "bit $key: $reached"
    continue
  }
  incr known
  if {$side eq "hi"} {
    set value [expr {$value | (1 << $bit)}]
  }
}
# the release's value, as REVISION_BITS gives it
if {![info exists ::env(REVISION_BITS)] || ![string is integer -strict $::env(REVISION_BITS)]} {
  lappend faults "REVISION_BITS gives no value to compare with"
} elseif {$known == 16 && $value != $::env(REVISION_BITS)} {
  lappend faults [format "the ties give 0x%04X, the release wants 0x%04X" $value $::env(REVISION_BITS)]
}
if {$known == 16} {
  puts [format "spares revision bits 0x%04X" $value]
} else {
  puts "spares revision bits unknown, $known of 16 read"
}
if {$load_pair ne "none"} {
  puts "spares revision load [microns $load_worst] um, $load_pair"
}
list_faults $faults
verdict "9 revision" [expr {![llength $faults]}] \
  "$known of 16 bits driven by one tie, pairs within [microns $pair_worst] um (limit $pair_reach um), farthest load [microns $load_worst] um"

# rule 10, count and share
set share [expr {$placed ? 100.0 * [llength $spares] / $placed : 0.0}]
verdict "10 count" [expr {[llength $spares] > 0 && [llength $complete] > 0}] \
  [format "%d spares, %d complete clusters, %.2f %% of %d placed cells" [llength $spares] [llength $complete] $share $placed]

if {[llength $broken]} {
  flow_fail "spares: rules [join $broken {, }] broken"
}
puts "spares PASS"
