set block [ord::get_db_block]
set db [ord::get_db]

# every cell and net that the change adds, and every start net whose pins change
set eco_cells {}
set eco_nets {}
set touched [dict create]
set eco_count 0
set eco_section cell

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc net_driver {net} {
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

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "eco: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net port_$name]
    $bterm connect $net
  }
  return $net
}

proc new_net {base} {
  set name eco_$base
  set suffix 0
  while {[$::block findNet $name] ne "NULL"} {
    set name eco_${base}_[incr suffix]
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  touch $net
  return $net
}

# a cell at the place of a start instance, to be legalized later; pins as {pin net ...}
proc new_cell {master_name name pins {near ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "eco: no master $master_name"
  }
  if {$name eq ""} {
    set name eco_${::eco_section}_[incr ::eco_count]
  }
  if {[$::block findInst $name] ne "NULL"} {
    flow_fail "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "eco: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  if {$near ne ""} {
    lassign [[find_inst $near] getLocation] x y
    $inst setLocation $x $y
  }
  lappend ::eco_cells $inst
  return $inst
}

proc gate {master pins} {
  set output [new_net gate]
  set inst [new_cell $master "" [concat $pins [list Y $output]]]
  return $output
}

# every reader of a net but the scan path moves to a new net, which the caller then drives
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach reader [[[$inst findITerm Y] getNet] getITerms] {
    if {[$reader getIoType] eq "INPUT" && ![scan_only $reader]} {
      return 0
    }
  }
  return 1
}

proc split_net {net} {
  set moved [new_net split]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [scan_only $iterm]} continue
    if {[lsearch -exact $::eco_cells [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $moved
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $moved
    }
  }
  touch $net
  return $moved
}

proc is_state {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|DHL|ICG|TIE)} [$master getName]]}
}

# a key may name a net, or one input pin as INSTANCE/PIN where only that
# reader of a shared net is to be replaced
proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the input pin, of the first gate behind a data pin and its repeaters, that reads a net
proc reading_pin {data_net net} {
  set driver [net_driver $data_net]
  while {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input getIoType] eq "INPUT" && [$input getNet] eq $net} {
      return [pin_key $input]
    }
  }
  flow_fail "eco: no gate behind [$data_net getName] reads [$net getName] directly"
}

# a copy of the logic between start points and a net, with some start nets
# replaced; logic that reads none of them is shared, not copied
proc depends {net subst} {
  set key [$net getName]
  if {[dict exists $subst $key]} {
    return 1
  }
  if {[dict exists $::depends_memo $key]} {
    return [dict get $::depends_memo $key]
  }
  set result 0
  set driver [net_driver $net]
  if {$driver ne "" && [string match *dbITerm* $driver] && ![is_state [$driver getInst]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
        if {[dict exists $subst [pin_key $input]] || [depends [$input getNet] $subst]} {
          set result 1
          break
        }
      }
    }
  }
  dict set ::depends_memo $key $result
  return $result
}

proc clone_net {net subst} {
  set key [$net getName]
  if {[dict exists $subst $key]} {
    dict set ::clone_used $key 1
    return [dict get $subst $key]
  }
  if {![depends $net $subst]} {
    return $net
  }
  if {[dict exists $::clone_memo $key]} {
    return [dict get $::clone_memo $key]
  }
  set driver [net_driver $net]
  set original [$driver getInst]
  set pins {}
  foreach input [$original getITerms] {
    if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
      set key [pin_key $input]
      if {[dict exists $subst $key]} {
        dict set ::clone_used $key 1
        lappend pins [[$input getMTerm] getName] [dict get $subst $key]
      } else {
        lappend pins [[$input getMTerm] getName] [clone_net [$input getNet] $subst]
      }
    }
  }
  set output [new_net clone]
  lappend pins [[$driver getMTerm] getName] $output
  new_cell [[$original getMaster] getName] "" $pins [$original getName]
  dict set ::clone_memo $key $output
  return $output
}

# every replaced net must lie in the copied logic, or the copy would read the sibling's inputs
proc clone_cone {net subst {required ""}} {
  set ::depends_memo [dict create]
  set ::clone_memo [dict create]
  set ::clone_used [dict create]
  set result [clone_net $net $subst]
  if {$required eq ""} {
    set required [dict keys $subst]
  }
  foreach key $required {
    if {![dict exists $::clone_used $key]} {
      flow_fail "eco: the logic before [$net getName] does not read $key"
    }
  }
  return $result
}

# a new flip-flop on its sibling's clock leaf and scan enable, placed beside it
proc new_flop {name sibling_name} {
  set sibling [find_inst $sibling_name]
  set output [new_net flop]
  set pins [list CLK [pin_net $sibling_name CLK] SE [pin_net $sibling_name SE] QN $output]
  new_cell [[$sibling getMaster] getName] $name $pins $sibling_name
  return $output
}

# legal sites near the cells that each new cell connects to; a new cell
# counts as a neighbour once it has a place of its own
proc place_new_cells {rounds} {
  set new [dict create]
  set placed [dict create]
  foreach inst $::eco_cells {
    dict set new [$inst getName] 1
    lassign [$inst getLocation] x y
    if {$x != 0 || $y != 0} {
      dict set placed [$inst getName] 1
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::eco_cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          if {[dict exists $new [$peer getName]] && ![dict exists $placed [$peer getName]]} continue
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        dict set placed [$inst getName] 1
      }
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $::eco_cells {
    if {![dict exists $placed [$inst getName]]} {
      flow_fail "eco: no place found for [$inst getName]"
    }
  }
}

# a tree of buffers under a net with many readers, each buffer beside its group
proc buffer_readers {net master group_size} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend readers [list $iterm $x $y]
    }
  }
  if {[llength $readers] <= $group_size} {
    return
  }
  set groups [expr {int(ceil([llength $readers] / double($group_size)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil([llength $readers] / double($columns)))}]
  set sorted [lsort -integer -index 1 $readers]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $slice]} {incr start $group_size} {
      set group [lrange $slice $start [expr {$start + $group_size - 1}]]
      set branch [new_net buffer]
      set xs {}
      set ys {}
      foreach reader $group {
        lassign $reader iterm x y
        $iterm disconnect
        $iterm connect $branch
        lappend xs $x
        lappend ys $y
      }
      set buffer [new_cell $master "" [list A $net Y $branch]]
      $buffer setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
    }
  }
  buffer_readers $net $master $group_size
}

# scan chains as stitched: each sink (scan pin, latch input or scan output)
# and the flip-flop, latch or port that feeds it through repeaters
proc scan_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
        set net [$input getNet]
      }
    }
  }
}

proc clock_source {iterm} {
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc read_chains {chain_count} {
  set ::scan_next [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set sink [$inst findITerm SI]
    } elseif {[string match DLL* $master]} {
      set sink [$inst findITerm D]
    } else {
      continue
    }
    if {[$sink getNet] eq "NULL"} continue
    dict set ::scan_next [scan_source [$sink getNet]] $sink
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    dict set ::scan_next [scan_source [$bterm getNet]] $bterm
  }
  set ::chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set source "scan_in\[$chain\]"
    while {1} {
      if {![dict exists $::scan_next $source]} {
        flow_fail "eco: scan chain $chain is broken after $source"
      }
      set sink [dict get $::scan_next $source]
      if {[string match *dbBTerm* $sink]} break
      set inst [$sink getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
      set source [$inst getName]
    }
    lappend ::chains $members
  }
}

# a new flip-flop goes between a chain member of its own clock and that
# member's successor, never between the two stages of a synchronizer, and
# only after a member whose output has the slack for a longer wire
set stitch_slack 200.0
proc stitch {flop chain after} {
  set sink [dict get $::scan_next [$after getName]]
  set net [$sink getNet]
  [$flop findITerm SI] connect $net
  set output [[$flop findITerm QN] getNet]
  $sink disconnect
  $sink connect $output
  touch $net
  touch $output
  dict set ::scan_next [$flop getName] $sink
  dict set ::scan_next [$after getName] [$flop findITerm SI]
  set members [lindex $::chains $chain]
  set position [lsearch -exact $members $after]
  lset ::chains $chain [linsert $members [expr {$position + 1}] $flop]
}

proc feeds_data {from to} {
  set net [[$to findITerm D] getNet]
  expr {$net ne "NULL" && [scan_source $net] eq [$from getName]}
}

proc stitch_new_flops {flops chain_count} {
  set total [expr {[llength $flops] + [::tcl::mathop::+ {*}[lmap members $::chains { llength $members }]]}]
  set longest [expr {($total + $chain_count - 1) / $chain_count}]
  # the fabric's flip-flops first, since only chains that hold that clock can take them
  set ordered [lsort -command {apply {{a b} {
    expr {[string compare [clock_source [$b findITerm CLK]] [clock_source [$a findITerm CLK]]]}
  }}} $flops]
  foreach flop $ordered {
    set clock [clock_source [$flop findITerm CLK]]
    set lengths [lmap members $::chains { llength $members }]
    set shortest [::tcl::mathfunc::min {*}$lengths]
    lassign [$flop getLocation] fx fy
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set members [lindex $::chains $chain]
      set length [llength $members]
      if {$length >= $longest} continue
      set holds_clock [expr {[lsearch -exact [lmap member $members { clock_source [$member findITerm CLK] }] $clock] >= 0}]
      if {!$holds_clock} continue
      if {$clock eq "clk" && $length != $shortest} continue
      foreach member $members {
        if {[clock_source [$member findITerm CLK]] ne $clock} continue
        set pin "[string map {\\ {}} [$member getName]]/QN"
        if {![dict exists $::output_slack $pin] || [dict get $::output_slack $pin] < $::stitch_slack} continue
        set sink [dict get $::scan_next [$member getName]]
        if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI" && [feeds_data $member [$sink getInst]]} continue
        # never after a chain's last member: its scan output net keeps the
        # port's name and buffer, and the port would gain a second driver
        if {[string match *dbBTerm* $sink]} continue
        lassign [$member getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $chain $member]
        }
      }
    }
    if {$best eq ""} {
      flow_fail "eco: no chain can take [$flop getName]"
    }
    lassign $best distance chain member
    stitch $flop $chain $member
    puts [format "eco scan: %s into chain %d after %s, %.1f um away" [$flop getName] $chain [$member getName] \
      [expr {$distance / double([$::block getDbUnitsPerMicron])}]]
  }
  set lengths [lmap members $::chains { llength $members }]
  if {[::tcl::mathfunc::max {*}$lengths] - [::tcl::mathfunc::min {*}$lengths] > 1} {
    flow_fail "eco: chain lengths $lengths differ by more than one"
  }
}

# conditional negation of an 8-bit LLR, every functional reader moved to the
# result: bit i flips when the sign is set and a lower bit is one, or, with
# saturation, when the value is -128, which then gives +127. Inverted nets
# (flip-flop outputs) are flipped as they are, since inverting both sides of
# the XOR changes nothing.
proc negate_llr {values inverted saturate sign flavour} {
  set cell [dict create]
  foreach kind {INVx1 OR2x2 OR3x1 NOR2x1 NOR3x1 AND2x2 AND4x1 OA21x2 OA31x2 XOR2x2} {
    dict set cell $kind ${kind}_ASAP7_75t_$flavour
  }
  set v {}
  foreach net $values {
    lappend v [expr {$inverted ? [gate [dict get $cell INVx1] [list A $net]] : $net}]
  }
  lassign $v v0 v1 v2 v3 v4 v5 v6 v7
  set p01 [gate [dict get $cell OR2x2] [list A $v0 B $v1]]
  set p23 [gate [dict get $cell OR2x2] [list A $v2 B $v3]]
  if {$saturate} {
    set p45 [gate [dict get $cell OR2x2] [list A $v4 B $v5]]
    set p456 [gate [dict get $cell OR3x1] [list A $v4 B $v5 C $v6]]
    set p012 [gate [dict get $cell OR3x1] [list A $v0 B $v1 C $v2]]
    set p0123 [gate [dict get $cell OR2x2] [list A $p01 B $p23]]
    set n01 [gate [dict get $cell NOR2x1] [list A $v0 B $v1]]
    set n23 [gate [dict get $cell NOR2x1] [list A $v2 B $v3]]
    set n456 [gate [dict get $cell NOR3x1] [list A $v4 B $v5 C $v6]]
    set low [gate [dict get $cell AND4x1] [list A $v7 B $n01 C $n23 D $n456]]
    set flips [list \
      [gate [dict get $cell AND2x2] [list A $sign B $low]] \
      [gate [dict get $cell OA21x2] [list A1 $v0 A2 $low B $sign]] \
      [gate [dict get $cell OA21x2] [list A1 $p01 A2 $low B $sign]] \
      [gate [dict get $cell OA21x2] [list A1 $p012 A2 $low B $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p01 A2 $p23 A3 $low B1 $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p0123 A2 $v4 A3 $low B1 $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p0123 A2 $p45 A3 $low B1 $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p0123 A2 $p456 A3 $low B1 $sign]]]
  } else {
    set p45 [gate [dict get $cell OR2x2] [list A $v4 B $v5]]
    set p456 [gate [dict get $cell OR3x1] [list A $v4 B $v5 C $v6]]
    set flips [list "" \
      [gate [dict get $cell AND2x2] [list A $sign B $v0]] \
      [gate [dict get $cell OA21x2] [list A1 $v0 A2 $v1 B $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $v0 A2 $v1 A3 $v2 B1 $sign]] \
      [gate [dict get $cell OA21x2] [list A1 $p01 A2 $p23 B $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p01 A2 $p23 A3 $v4 B1 $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p01 A2 $p23 A3 $p45 B1 $sign]] \
      [gate [dict get $cell OA31x2] [list A1 $p01 A2 $p23 A3 $p456 B1 $sign]]]
  }
  foreach net $values flip $flips {
    if {$flip eq ""} continue
    set moved [split_net $net]
    new_cell [dict get $cell XOR2x2] "" [list A $net B $flip Y $moved]
  }
}
