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

remove_fillers
global_route -start_incremental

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
puts "eco free sites: $free_sites in [llength $rows] row segments"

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
    flow_fail "eco: no free sites near $target_x $target_y for [$inst getName]"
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
    flow_fail "eco: [$inst getName] placed at [$box xMin] [$box yMin], not at its site"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_signal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_fail "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  touch $net
  return $net
}

set eco_section revision

# REVISION: bits 15 to 0 of the read data each from a tie cell of its own
# in release 1.1 the read select ORs the REVISION read into bits 0 and 8 only,
# and the rest of the read select gives 0 while it is active, so each bit
# becomes (read AND tie) OR the rest; bits 0 and 8 feed their tie through an
# AND gate into the existing OR
set revision_value 0x0102
set hrdata_0 [net_driver [pin_net "u_regfile.hrdata\\\[0\\\]\$_DFF_P_" D]]
set hrdata_8 [net_driver [pin_net "u_regfile.hrdata\\\[8\\\]\$_DFF_P_" D]]
foreach driver [list $hrdata_0 $hrdata_8] {
  if {![string match OR2x2_* [[[$driver getInst] getMaster] getName]]} {
    flow_fail "eco: the REVISION read of bits 0 and 8 is not the OR gate of release 1.1"
  }
}
set revision_read [[[$hrdata_0 getInst] findITerm B] getNet]
if {[[[$hrdata_8 getInst] findITerm B] getNet] ne $revision_read} {
  flow_fail "eco: bits 0 and 8 of REVISION do not share one read select"
}
puts "eco revision read select: [$revision_read getName], driven by [[[net_driver $revision_read] getInst] getName]"

set revision_cells {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop ""
  set prefix "u_regfile.hrdata\\\[$bit\\\]\$_"
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    flow_fail "eco: no read data register for bit $bit"
  }
  set data [[$flop findITerm D] getNet]
  set tie [new_signal_net [format revision_b%02d $bit]]
  if {$bit in {0 8}} {
    set or_gate [[net_driver $data] getInst]
    set enable [new_signal_net [format revision_b%02d_read $bit]]
    set logic [new_cell AND2x2_ASAP7_75t_R [format revision_b%02d_and $bit] [list A $revision_read B $tie Y $enable]]
    set pin [$or_gate findITerm B]
    $pin disconnect
    $pin connect $enable
    touch $revision_read
    set near $or_gate
  } else {
    # only the register's data pin moves, since the rest of the read select
    # may share the net, and a metal change must reach this bit alone
    set near [[net_driver $data] getInst]
    set moved [new_signal_net [format revision_b%02d_data $bit]]
    set pin [$flop findITerm D]
    $pin disconnect
    $pin connect $moved
    touch $data
    set logic [new_cell AO21x1_ASAP7_75t_R [format revision_b%02d_ao $bit] [list A1 $revision_read A2 $tie B $data Y $moved]]
  }
  lassign [centre $flop] flop_x flop_y
  lassign [centre $near] near_x near_y
  place_free $logic [expr {($flop_x + $near_x) / 2}] [expr {($flop_y + $near_y) / 2}]

  # the tie of the bit's value drives it, the other value's tie stands open beside it
  set high [expr {($revision_value >> $bit) & 1}]
  set used [new_cell [expr {$high ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] \
    [format revision_b%02d_%s $bit [expr {$high ? "hi" : "lo"}]] [list [expr {$high ? "H" : "L"}] $tie]]
  lassign [centre $logic] logic_x logic_y
  place_free $used $logic_x $logic_y
  set open [new_cell [expr {$high ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}] \
    [format revision_b%02d_%s $bit [expr {$high ? "lo" : "hi"}]] {}]
  lassign [centre $used] used_x used_y
  place_free $open $used_x $used_y
  lappend revision_cells $logic $used $open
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
  puts [format "eco cluster %s: %d cells, centre %.2f %.2f, %.2f x %.2f um" $name [llength $cells] \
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
  puts [format "eco spare reach: %.2f um at %s" [expr {$worst / double($units)}] $worst_point]
  if {$worst <= $spare_reach - $units} break
  if {[incr added] > 40} {
    flow_fail "eco: forty clusters added and a cell still lies beyond the spares' reach"
  }
  new_cluster {*}$worst_point 0
}
puts "eco spares: [llength $spares] cells in [llength $clusters] clusters"

# nothing of the start moves: the new cells take free sites only
foreach inst [concat $spares $revision_cells] {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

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

# no repair may use or remove the spares and the revision ties
foreach inst [concat $spares $revision_cells] {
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
