source [file join [file dirname [info script]] netlist.tcl]

set utilization 0.46
set aspect 1.6
set row 0.27
set site 0.054

set areas [lef_areas [concat $env(CELL_LEFS) $env(MACRO_LEFS)]]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach cell [netlist_cells [lindex $argv 0]] {
  set master [lindex $cell 0]
  set area [dict get $areas $master]
  if {[string match fakeram* $master]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    set scan_area [expr {$scan_area + [dict get $areas SDFHx${size}_ASAP7_75t_$flavour] - $area}]
  }
}
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row) * $row}]
set width [expr {round($aspect * $height / $site) * $site}]
puts [format "set cell_area %.1f" $cell_area]
puts [format "set scan_area %.1f" $scan_area]
puts [format "set macro_area %.2f" $macro_area]
puts "set utilization $utilization"
puts "set aspect $aspect"
puts [format "set core_area %.1f" $core_area]
puts [format "set core_width %.3f" $width]
puts [format "set core_height %.2f" $height]
