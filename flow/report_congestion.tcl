source flow/units.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FLOW FAIL: the database holds no global route"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layers {M2 M3 M4 M5 M6 M7}

# usage counts the wires and the blockages of macros and grid alike, so a
# gcell that its layer blocks outright is left out
foreach name $layers {
  set layer [$tech findLayer $name]
  for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0 && $usage < $capacity} {
        set share($name,$x,$y) [expr {100.0 * $usage / $capacity}]
        set tracks($name,$x,$y) [list $capacity $usage]
      }
    }
  }
}

# the gcells that the guides of a region's nets cover, layer by layer
proc region_cells {nets} {
  global grid_x grid_y step_x step_y columns rows
  set cells [dict create]
  foreach net $nets {
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      set box [$guide getBox]
      set x0 [expr {max(0, ([$box xMin] - [lindex $grid_x 0]) / $step_x)}]
      set x1 [expr {min($columns - 1, ([$box xMax] - 1 - [lindex $grid_x 0]) / $step_x)}]
      set y0 [expr {max(0, ([$box yMin] - [lindex $grid_y 0]) / $step_y)}]
      set y1 [expr {min($rows - 1, ([$box yMax] - 1 - [lindex $grid_y 0]) / $step_y)}]
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          dict set cells $name,$x,$y 1
        }
      }
    }
  }
  dict keys $cells
}

proc layer_figures {label keys} {
  global layers share
  foreach name $layers {
    set count 0
    set total 0.0
    set peak 0.0
    set high 0
    set peak_at ""
    foreach key $keys {
      if {![string match $name,* $key] || ![info exists share($key)]} continue
      set value $share($key)
      incr count
      set total [expr {$total + $value}]
      if {$value >= 90.0} {
        incr high
      }
      if {$value > $peak} {
        set peak $value
        set peak_at $key
      }
    }
    if {!$count} {
      puts [format "%-24s %-3s %7d" $label $name 0]
      continue
    }
    lassign [split $peak_at ,] layer x y
    puts [format "%-24s %-3s %7d %7.1f %7.1f %7d   (%.1f, %.1f)" $label $name $count \
      [expr {$total / $count}] $peak $high [gcell_x $x] [gcell_y $y]]
  }
}

proc gcell_x {x} {
  global grid_x step_x block
  expr {([lindex $grid_x $x] + $step_x / 2.0) / [$block getDbUnitsPerMicron]}
}

proc gcell_y {y} {
  global grid_y step_y block
  expr {([lindex $grid_y $y] + $step_y / 2.0) / [$block getDbUnitsPerMicron]}
}

# regions: the gain and symbol words from the west SRAMs through the transport
# register to the lanes, and the soft symbols from the exchange to both lanes
set gain_sources {}
set broadcast_sources {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_sequential $inst]} continue
  if {[unit_of $name] eq "west_buffers" || [regexp {^u_input_port\.lane_} $name]} {
    lappend gain_sources $inst
  } elseif {[unit_of $name] eq "exchange"} {
    lappend broadcast_sources $inst
  }
}
set gain_nets [lindex [fanout_cone $gain_sources] 1]
set broadcast_nets [lindex [fanout_cone $broadcast_sources] 1]

puts "congestion"
puts "nets: [llength $gain_nets] gain and symbol, [llength $broadcast_nets] soft-symbol broadcast"
puts [format "%-24s %-3s %7s %7s %7s %7s   %s" region layer gcells mean% peak% ">=90%" "peak at (um)"]
layer_figures "gain and symbol fan-out" [region_cells $gain_nets]
layer_figures "soft-symbol broadcast" [region_cells $broadcast_nets]
layer_figures "whole die" [array names share]

# map: usage over M2 to M7 together, one pixel a gcell, north up
set map [open $stage_dir/congestion.pgm w]
puts $map "P2\n$columns $rows\n255"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line {}
  for {set x 0} {$x < $columns} {incr x} {
    set capacity 0
    set usage 0
    foreach name $layers {
      if {[info exists tracks($name,$x,$y)]} {
        lassign $tracks($name,$x,$y) layer_capacity layer_usage
        incr capacity [expr {int($layer_capacity)}]
        incr usage [expr {int($layer_usage)}]
      }
    }
    lappend line [expr {$capacity ? int(255.0 * $usage / $capacity) : 0}]
  }
  puts $map $line
}
close $map
puts "map: $columns x $rows gcells of [expr {double($step_x) / [$block getDbUnitsPerMicron]}] um"
