# feed points of the drop analysis: a VDD site at x = 25 + 50i, y = 25 + 50j um
# and a VSS site at x = 50i, y = 50j um from the die origin, each used where its
# 16 um pad lies within the die, modelled as points on the M9 straps of its
# own net that lie wholly under the pad
set pad [expr {[info exists ::env(PAD_SIZE)] ? $::env(PAD_SIZE) : 16.0}]
set pitch 50.0
set point_step 4.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

proc straps {block net_name} {
  set units [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  return $found
}

set failed 0
foreach net {VDD VSS} offset {25.0 0.0} {
  set points {}
  set sites 0
  set net_straps [straps $block $net]
  for {set x $offset} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    if {$x - $pad / 2 < 0} continue
    for {set y $offset} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2 < 0} continue
      incr sites
      set covered 0
      foreach strap $net_straps {
        lassign $strap left right bottom top
        if {$left < $x - $pad / 2 || $right > $x + $pad / 2} continue
        if {$bottom > $y - $pad / 2 || $top < $y + $pad / 2} continue
        set centre [expr {($left + $right) / 2}]
        for {set along [expr {$y - $pad / 2 + $point_step / 2}]} {$along < $y + $pad / 2} {set along [expr {$along + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $along]
        }
        incr covered
      }
      if {!$covered} {
        puts "FAIL: the $net pad at ($x, $y) covers no M9 strap of its own"
        set failed 1
      }
    }
  }
  puts "bump sites $net: $sites sites, [llength $points] points"
  puts "sources.$net = \[[join $points {, }]\]"
}
puts [expr {$failed ? "bump sites FAIL" : "bump sites PASS"}]
