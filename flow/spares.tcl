source flow/eco_edit.tcl

# the open tie of each REVISION bit is placed beside the tie in use, so it
# takes no part in the free-site map below
set revision_open {}
set revision_used {}
foreach inst [$block getInsts] {
  if {![regexp {^u_regfile\.g_revision\\?\[[0-9]+\\?\]\.u_bit\.u_(hi|lo|gate)$} [$inst getName] -> role]} continue
  $inst setDoNotTouch 1
  if {$role eq "gate"} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    lappend revision_open $inst
  } else {
    lappend revision_used $inst
  }
}
if {[llength $revision_open] != 16 || [llength $revision_used] != 16} {
  flow_fail "spares: [llength $revision_used] REVISION ties in use and [llength $revision_open] open, not 16 and 16"
}

# free sites
# every row segment keeps the gaps between its cells as site ranges, and the
# cells of the change take the free run nearest to their target
set units [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend rows [list [$box xMin] [$box yMin] [$box yMax] $site_width [$row getSiteCount] [$row getOrient]]
}
set row_height [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend rows_at [lindex $rows $index 1] $index
}

proc occupy {box_x1 box_y1 box_x2 box_y2} {
  global rows rows_at row_height taken
  set y [expr {$box_y1 - ($box_y1 % $row_height)}]
  for {} {$y < $box_y2} {incr y $row_height} {
    if {![dict exists $rows_at $y]} continue
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] x1 - - site_width count
      set first [expr {max(0, ($box_x1 - $x1) / $site_width)}]
      set last [expr {min($count, ($box_x2 - $x1 + $site_width - 1) / $site_width)}]
      if {$first < $last} {
        lappend taken($index) [list $first $last]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {$inst in $revision_open} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set free_sites 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  set count [lindex $rows $index 4]
  set gaps {}
  set start 0
  if {[info exists taken($index)]} {
    foreach range [lsort -integer -index 0 $taken($index)] {
      lassign $range first last
      if {$first > $start} {
        lappend gaps $start $first
      }
      set start [expr {max($start, $last)}]
    }
  }
  if {$start < $count} {
    lappend gaps $start $count
  }
  set free($index) $gaps
  foreach {first last} $gaps {
    incr free_sites [expr {$last - $first}]
  }
}
puts "spares free sites: $free_sites in [llength $rows] row segments"

# the free run nearest to a point, searched in rows ever further away
proc place_free {inst target_x target_y} {
  global rows free
  set width [[$inst getMaster] getWidth]
  set best ""
  set sites [expr {($width + [lindex $rows 0 3] - 1) / [lindex $rows 0 3]}]
  for {set reach 4000} {$reach <= 64000 && $best eq ""} {set reach [expr {2 * $reach}]} {
    set best_cost ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] x1 y1 y2 site_width
      set row_cost [expr {abs(($y1 + $y2) / 2 - $target_y)}]
      if {$row_cost > $reach} continue
      set wanted [expr {round(double($target_x - $x1 - $width / 2) / $site_width)}]
      foreach {first last} $free($index) {
        if {$last - $first < $sites} continue
        set site [expr {min(max($wanted, $first), $last - $sites)}]
        set cost [expr {$row_cost + abs($x1 + $site * $site_width + $width / 2 - $target_x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $site $sites]
        }
      }
    }
  }
  if {$best eq ""} {
    flow_fail "spares: no free sites near $target_x $target_y for [$inst getName]"
  }
  lassign $best index site sites
  lassign [lindex $rows $index] x1 y1 - site_width - orient
  set gaps {}
  foreach {first last} $free($index) {
    if {$site >= $first && $site + $sites <= $last} {
      if {$site > $first} { lappend gaps $first $site }
      if {$site + $sites < $last} { lappend gaps [expr {$site + $sites}] $last }
    } else {
      lappend gaps $first $last
    }
  }
  set free($index) $gaps
  $inst setOrient $orient
  $inst setLocation [expr {$x1 + $site * $site_width}] $y1
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[$box xMin] != $x1 + $site * $site_width || [$box yMin] != $y1} {
    flow_fail "spares: [$inst getName] placed at [$box xMin] [$box yMin], not at its site"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_signal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_fail "spares: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  touch $net
  return $net
}

# each open tie beside its partner
foreach open $revision_open {
  regexp {^(.*)\.u_(hi|lo)$} [$open getName] -> bit_name
  set used [find_inst $bit_name.u_[expr {[string match *.u_hi [$open getName]] ? "lo" : "hi"}]]
  lassign [centre $used] used_x used_y
  place_free $open $used_x $used_y
  $used setPlacementStatus FIRM
  $open setPlacementStatus FIRM
}

set eco_section spare

# spare clusters
# a cluster holds what a small control fix needs, in the design's own scan
# flip-flop, buffer and threshold; clusters where control fixes land hold four
# more flip-flops
set cluster_cells {
  flop SDFHx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  xnor2 XNOR2x2_ASAP7_75t_R 1
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4_ASAP7_75t_R 1
}
set control_flops 4
set spare_reach [expr {20 * $units}]

# the inputs of NAND and AND gates go high, all others low, the clock too
proc tied_high {role} {
  expr {$role in {nand2 and2}}
}

set clusters {}
set spares {}
proc new_cluster {target_x target_y extra_flops} {
  global clusters spares cluster_cells
  set name [format c%02d [llength $clusters]]
  set cells {}
  set high_net [new_signal_net spare_${name}_high]
  set low_net [new_signal_net spare_${name}_low]
  set high [new_cell TIEHIx1_ASAP7_75t_R spare_${name}_tiehi [list H $high_net]]
  set low [new_cell TIELOx1_ASAP7_75t_R spare_${name}_tielo [list L $low_net]]
  place_free $high $target_x $target_y
  place_free $low $target_x $target_y
  lappend cells $high $low
  foreach {role master count} $cluster_cells {
    if {$role eq "flop"} {
      incr count $extra_flops
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [new_cell $master [expr {$count > 1 ? "spare_${name}_${role}_$index" : "spare_${name}_$role"}] {}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [expr {[tied_high $role] ? $high_net : $low_net}]
      }
      place_free $inst $target_x $target_y
      lappend cells $inst
    }
  }
  set x1 ""
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend clusters [list $name [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $extra_flops]
  lappend spares {*}$cells
  puts [format "spares cluster %s: %d cells, centre %.2f %.2f, %.2f x %.2f um" $name [llength $cells] \
    [expr {($x1 + $x2) / 2.0 / $::units}] [expr {($y1 + $y2) / 2.0 / $::units}] \
    [expr {($x2 - $x1) / double($::units)}] [expr {($y2 - $y1) / double($::units)}]]
}

# the cells that the clusters serve
set served {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $filler_cells $tap_cell]} continue
  lappend served [centre $inst]
}

# control clusters at the flip-flops of the register file, pass control and
# the configuration crossing
set control_targets {}
foreach unit {u_regfile u_pass_control u_config_sync} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set target_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend control_targets [list $target_x $target_y]
  new_cluster $target_x $target_y $control_flops
}

# a lattice of diamonds of 18 um, which tiles the plane and leaves 2 um of the
# 20 um rule for the spread of a cluster; a point with no cell in its diamond
# is left out, and so is one over an SRAM, its halo or a keep-out, whose cells
# would fall on both sides of the SRAM; the cells there are reached by the
# clusters added below
set pitch [expr {18 * $units}]
set halo_x [expr {round($macro_halo_x * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc obstructed {x y} {
  foreach box $::obstacles {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
for {set row 0} {[$core yMin] + $row * $pitch <= [$core yMax] + $pitch / 2} {incr row} {
  set target_y [expr {[$core yMin] + $row * $pitch}]
  for {set column 0} {[$core xMin] + (2 * $column + ($row % 2)) * $pitch <= [$core xMax] + $pitch / 2} {incr column} {
    set target_x [expr {[$core xMin] + (2 * $column + ($row % 2)) * $pitch}]
    set near_control 0
    foreach point $control_targets {
      lassign $point x y
      if {abs($x - $target_x) + abs($y - $target_y) < 12 * $units} {
        set near_control 1
      }
    }
    if {$near_control || [obstructed $target_x $target_y]} continue
    set cells 0
    foreach point $served {
      lassign $point x y
      if {abs($x - $target_x) + abs($y - $target_y) <= $pitch} {
        incr cells
        break
      }
    }
    if {$cells} {
      new_cluster $target_x $target_y 0
    }
  }
}

# then a cluster at the cell furthest from every cluster, until each cell has one within reach
set added 0
while 1 {
  set worst 0
  set worst_point ""
  foreach point $served {
    lassign $point x y
    set nearest ""
    foreach cluster $clusters {
      lassign $cluster - cluster_x cluster_y
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  puts [format "spares spare reach: %.2f um at %s" [expr {$worst / double($units)}] $worst_point]
  if {$worst <= $spare_reach - $units} break
  if {[incr added] > 40} {
    flow_fail "spares: forty clusters added and a cell still lies beyond the spares' reach"
  }
  new_cluster {*}$worst_point 0
}
puts "spares: [llength $spares] cells in [llength $clusters] clusters"

foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
global_connect
check_placement -verbose
