source flow/checks.tcl
source flow/pin_access.tcl

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc rect_line {box} {
  global die_box units
  lassign $die_box origin_x origin_y
  lassign $box left bottom right top
  format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left - $origin_x) / $units}] \
    [expr {double($bottom - $origin_y) / $units}] [expr {double($right - $origin_x) / $units}] \
    [expr {double($top - $origin_y) / $units}]
}

proc overlaps {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  expr {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom}
}

# covered layers
# every routing layer up to the highest that the block routes signals on
set top_level [$block getMaxRoutingLayer]
if {$top_level <= 0} {
  flow_fail "the database names no highest routing layer"
}
set covered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend covered [$layer getName]
  }
}

# pins
set signal_pins {}
set supply_pins {}
set cutouts {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  set ports {}
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [$layer getName] $rect
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getName] in $covered} {
        if {[catch {pin_cutout $layer $rect $die_box} cutout]} {
          flow_fail "pin $name: $cutout"
        }
        dict lappend cutouts [$layer getName] [list $cutout [[$bterm getNet] getName] $name]
      }
    }
    lappend ports $shapes
  }
  if {![llength $ports]} {
    flow_fail "pin $name has no shape"
  }
  set entry [list $name [$bterm getIoType] [$bterm getSigType] $ports]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $entry
  } else {
    lappend signal_pins $entry
  }
}

# cut-outs
# a parent wire in a cut-out is only as far from the block's own metal as the
# layout says, so no shape of another net may lie inside one
set reach 0
dict for {layer list} $cutouts {
  foreach item $list {
    lassign [lindex $item 0] left bottom right top
    lassign $die_box die_left die_bottom die_right die_top
    set reach [expr {max($reach, min($right - $die_left, $die_right - $left, $top - $die_bottom, $die_top - $bottom))}]
  }
}
proc near_edge {box} {
  global die_box reach
  lassign $box left bottom right top
  lassign $die_box die_left die_bottom die_right die_top
  expr {$left < $die_left + $reach || $right > $die_right - $reach || $bottom < $die_bottom + $reach || $top > $die_top - $reach}
}
proc check_cutout {layer box net what} {
  global cutouts
  if {![dict exists $cutouts $layer]} return
  foreach item [dict get $cutouts $layer] {
    lassign $item cutout owner pin
    if {$net ne $owner && [overlaps $box $cutout]} {
      flow_fail "$what lies in the cut-out of pin $pin on $layer"
    }
  }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bounds [$wire getBBox]
  if {$bounds eq "NULL"} continue
  if {![near_edge [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]} continue
  set name [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![$shape isVia]} {
      check_cutout [[$shape getTechLayer] getName] $box $name "a wire of $name"
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    foreach cut [$via getBoxes] {
      set box [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
      check_cutout [[$cut getTechLayer] getName] $box $name "a via of $name"
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![near_edge $box]} continue
      if {![$sbox isVia]} {
        check_cutout [[$sbox getTechLayer] getName] $box $name "a strap of $name"
        continue
      }
      foreach cut [$sbox getViaBoxes] {
        set box [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
        check_cutout [[$cut getTechLayer] getName] $box $name "a via of $name"
      }
    }
  }
}

foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {![near_edge $box]} continue
  foreach layer [dict keys $cutouts] {
    check_cutout $layer $box "" "instance [$inst getName]"
  }
}

# cover
# the die less the cut-outs, cut into strips across x and joined where
# neighbouring strips hold the same interval
proc cover_rects {die holes} {
  lassign $die die_left die_bottom die_right die_top
  set xs [list $die_left $die_right]
  foreach hole $holes {
    lassign $hole left - right
    lappend xs $left $right
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set blocked {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left <= $left && $hole_right >= $right} {
        lappend blocked [list $hole_bottom $hole_top]
      }
    }
    set intervals {}
    set y $die_bottom
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval bottom top
      if {$bottom > $y} {
        lappend intervals [list $y $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < $die_top} {
      lappend intervals [list $y $die_top]
    }
    set next {}
    dict for {interval start} $open {
      if {$interval ni $intervals} {
        lassign $interval bottom top
        lappend rects [list $start $bottom $left $top]
      } else {
        dict set next $interval $start
      }
    }
    foreach interval $intervals {
      if {![dict exists $next $interval]} {
        dict set next $interval $left
      }
    }
    set open $next
  }
  dict for {interval start} $open {
    lassign $interval bottom top
    lappend rects [list $start $bottom $die_right $top]
  }
  lsort -integer -index 1 [lsort -integer -index 0 $rects]
}

# supply straps above the cover
# shapes that a supply pin already holds are not repeated
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set pin_boxes {}
  foreach entry $supply_pins {
    if {[lindex $entry 0] eq [$net getName]} {
      foreach port [lindex $entry 3] {
        foreach {layer rect} $port {
          dict lappend pin_boxes $layer $rect
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $covered} continue
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] left bottom right top
      set held 0
      if {[dict exists $pin_boxes $layer]} {
        foreach pin_box [dict get $pin_boxes $layer] {
          lassign $pin_box pin_left pin_bottom pin_right pin_top
          if {$left >= $pin_left && $bottom >= $pin_bottom && $right <= $pin_right && $top <= $pin_top} {
            set held 1
          }
        }
      }
      if {!$held} {
        dict lappend straps $layer [list $left $bottom $right $top]
      }
    }
  }
}

# abstract
set stream [open $::env(VIEW_LEF) w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
set macro [$block getName]
puts $stream "MACRO $macro"
puts $stream "  CLASS BLOCK ;"
puts $stream "  FOREIGN $macro 0 0 ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream [format "  SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach entry [concat $signal_pins $supply_pins] {
  lassign $entry name direction use ports
  puts $stream "  PIN $name"
  puts $stream "    DIRECTION $direction ;"
  puts $stream "    USE $use ;"
  foreach port $ports {
    puts $stream "    PORT"
    set last ""
    foreach {layer rect} $port {
      if {$layer ne $last} {
        puts $stream "      LAYER $layer ;"
        set last $layer
      }
      puts $stream "  [rect_line $rect]"
    }
    puts $stream "    END"
  }
  puts $stream "  END $name"
}
puts $stream "  OBS"
foreach layer $covered {
  set holes {}
  if {[dict exists $cutouts $layer]} {
    set holes [lmap item [dict get $cutouts $layer] { lindex $item 0 }]
  }
  if {[llength $holes]} {
    puts $stream [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer [expr {double([[$tech findLayer $layer] getWidth]) / $units}]]
  } else {
    puts $stream "    LAYER $layer ;"
  }
  foreach rect [cover_rects $die_box $holes] {
    puts $stream [rect_line $rect]
  }
}
foreach layer [$tech getLayers] {
  set layer [$layer getName]
  if {![dict exists $straps $layer]} continue
  puts $stream "    LAYER $layer ;"
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 [dict get $straps $layer]]] {
    puts $stream [rect_line $rect]
  }
}
puts $stream "  END"
puts $stream "END $macro\n\nEND LIBRARY"
close $stream

puts "cover abstract"
puts "  layers covered: [join $covered { }]"
puts "  signal pins: [llength $signal_pins], cut-outs: [llength [concat {*}[dict values $cutouts]]]"
dict for {layer list} $straps {
  puts "  $layer: [llength $list] supply straps"
}
