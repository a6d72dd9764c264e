source [file join [file dirname [info script]] netlist.tcl]

set detail [lrange $argv 1 end]
set areas [lef_areas [concat $env(CELL_LEFS) $env(MACRO_LEFS)]]
set units [dict create]
foreach cell [netlist_cells [lindex $argv 0]] {
  lassign $cell master name
  set parts [split $name ./]
  set unit [lindex $parts 0]
  if {$unit eq $name} {
    set unit "(top)"
  } elseif {$unit in $detail} {
    set last [lindex [lsearch -all -regexp [lrange $parts 0 end-1] {^u_(?!.*_gate$)}] end]
    set unit [join [lrange $parts 0 $last] .]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells flops area
  incr cells
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[dict exists $areas $master]} {
    set area [expr {$area + [dict get $areas $master]}]
  }
  dict set units $unit [list $cells $flops $area]
}

puts [format "%-40s %8s %8s %10s" unit cells flops area_um2]
set totals {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops area
  puts [format "%-40s %8d %8d %10.1f" $unit $cells $flops $area]
  set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $flops}] [expr {[lindex $totals 2] + $area}]]
}
puts [format "%-40s %8d %8d %10.1f" total {*}$totals]
