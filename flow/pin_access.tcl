# the cut-out that the cover leaves at a signal pin is the track of a
# minimum-width parent wire from the nearest die edge to the far end of the pin,
# widened on every side by the spacing that the technology LEF gives two
# minimum-width shapes at the longest parallel run (0.024 um on M5, 0.032 um on M6).
# the cover itself is declared at minimum width (DESIGNRULEWIDTH) on a layer with
# cut-outs. at the spacing of a wide shape (0.072 um) the cut-outs of two pins
# two tracks apart would join over the block's own wire on the track between them.
proc pin_cutout {layer box die} {
  lassign $box left bottom right top
  lassign $die die_left die_bottom die_right die_top
  set width [$layer getWidth]
  set span [expr {max($die_right - $die_left, $die_top - $die_bottom)}]
  set margin [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set margin [expr {max($margin, [$layer findV55Spacing $width $span])}]
  }
  if {$width <= 0 || $margin <= 0} {
    error "layer [$layer getName] has no width or spacing rule"
  }

  set distances [list west [expr {$left - $die_left}] east [expr {$die_right - $right}] \
    south [expr {$bottom - $die_bottom}] north [expr {$die_top - $top}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }

  if {$edge in {west east}} {
    set short [expr {$width - ($top - $bottom)}]
    if {$short > 0} {
      set bottom [expr {$bottom - $short / 2}]
      set top [expr {$top + $short - $short / 2}]
    }
    if {$edge eq "west"} { set left $die_left } else { set right $die_right }
  } else {
    set short [expr {$width - ($right - $left)}]
    if {$short > 0} {
      set left [expr {$left - $short / 2}]
      set right [expr {$right + $short - $short / 2}]
    }
    if {$edge eq "south"} { set bottom $die_bottom } else { set top $die_top }
  }

  list [expr {max($die_left, $left - $margin)}] [expr {max($die_bottom, $bottom - $margin)}] \
    [expr {min($die_right, $right + $margin)}] [expr {min($die_top, $top + $margin)}]
}
