set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

# the port behind a clock pin, through repeaters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[first_input $inst] getNet]
    } else {
      return ""
    }
  }
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(SDFH|DFF|DLL|DHL|ICG|TIE|TAP)} [$master getName]]}
}

# the flip-flops within a few gates before an input pin
proc source_flops {iterm depth} {
  set found {}
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || ![is_gate $inst]} {
    return $found
  }
  foreach input [$inst getITerms] {
    if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
      lappend found {*}[source_flops $input [expr {$depth - 1}]]
    }
  }
  return $found
}

# the data pins of flip-flops within a few gates after an output pin; any
# other reader counts as well, so that a stage feeding logic is not paired
proc load_pins {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    if {[is_gate $inst] && $depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT"} {
          lappend found {*}[load_pins $out [expr {$depth - 1}]]
        }
      }
    } else {
      lappend found $load
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops by clock domain
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk hclk}} {
    flow_fail "scan: [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# a synchronizer's first stage takes data from the other domain and feeds
# exactly one flip-flop, its second stage, which must follow it in the chain
set second_of [dict create]
set taken [dict create]
foreach inst $flops {
  set foreign 0
  foreach from [source_flops [$inst findITerm D] 3] {
    set port [clock_port [$from findITerm CLK]]
    if {$port ne "" && $port ne [dict get $domain $inst]} {
      set foreign 1
    }
  }
  if {!$foreign} continue
  set loads [lsort -unique [load_pins [$inst findITerm QN] 3]]
  if {[llength $loads] != 1 || ![string match *dbITerm* [lindex $loads 0]]} continue
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![is_scan_flop $next]} continue
  if {[dict get $domain $next] ne [dict get $domain $inst] || [dict exists $taken $next]} continue
  dict set second_of $inst $next
  dict set taken $next 1
}

# units in serpentine order over horizontal bands, the core domain first from
# the north, the fabric domain last, near its pins in the south
set core [$block getCoreArea]
set band_count [expr {$scan_chains / 4}]
set band_height [expr {double([$core dy]) / $band_count}]
set sequence {}
foreach clock {clk hclk} bands [list $band_count 1] {
  set keyed {}
  foreach inst $flops {
    if {[dict get $domain $inst] ne $clock || [dict exists $taken $inst]} continue
    lassign [centre $inst] x y
    if {$bands == 1} {
      set band 0
    } else {
      set band [expr {min($bands - 1, int(([$core yMax] - $y) / $band_height))}]
    }
    set key [expr {$band % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend unit [dict get $second_of $inst]
    }
    lappend keyed [list $band $key $unit]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sequence [lindex $item 2]
  }
}

# chains balanced within one flip-flop; a pair is never cut, so the next
# single flip-flop takes its place where a chain has room for one only
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set members {}
  while {[llength $members] < $length && [llength $sequence]} {
    set room [expr {$length - [llength $members]}]
    set pick 0
    if {[llength [lindex $sequence 0]] > $room} {
      set pick [lsearch -exact [lmap unit $sequence { llength $unit }] 1]
      if {$pick < 0} {
        flow_fail "scan: chain $chain cannot be balanced around synchronizer pairs"
      }
    }
    lappend members {*}[lindex $sequence $pick]
    set sequence [lreplace $sequence $pick $pick]
  }
  lappend chains $members
}

# the constraints time the last scan output on the fabric clock
foreach members [lrange $chains 0 end-1] {
  if {"hclk" in [lmap member $members { dict get $domain $member }]} {
    flow_fail "scan: the fabric domain does not fit in the last chain"
  }
}
if {[dict get $domain [lindex $chains end end]] ne "hclk"} {
  flow_fail "scan: the last chain does not end in the fabric domain"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# drops a net and the constant or repeater cells that only it needed
proc drop_dead {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr readers
      }
    }
    if {$readers} return
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "" || ![string match *dbITerm* $driver]} return
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
    set input [first_input $inst]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

# stitching
set lockups 0
set report [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set last_clock ""
  set crossing ""
  foreach inst $members {
    set clock [dict get $domain $inst]
    if {$last_clock ne "" && $clock ne $last_clock} {
      if {$crossing ne ""} {
        flow_fail "scan: chain $chain crosses clock domains twice"
      }
      # a latch on the launching clock's low phase holds the shifted bit
      # across the crossing, so hold into the other domain is met
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous [output_net [$latch findITerm Q] scan_lockup_${chain}_q]
      set crossing "$last_clock>$clock"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName].scan"]
    set last_clock $clock
    set launch $inst
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    drop_dead $old
  }
  $scan_out connect $previous
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName] crossing [expr {$crossing eq "" ? "none" : $crossing}]"
}
dict for {first second} $second_of {
  puts $report "pair [$first getName] [$second getName]"
}
close $report
puts "scan: [llength $flops] flip-flops in $scan_chains chains, [dict size $second_of] synchronizer pairs, $lockups lockup latches"
