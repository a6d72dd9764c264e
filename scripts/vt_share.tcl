source [file join [file dirname [info script]] netlist.tcl]

set limit 0.35
set counts [dict create L 0 R 0 SL 0]
foreach cell [netlist_cells [lindex $argv 0]] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [lindex $cell 0] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL: no standard cells in [lindex $argv 0]"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "threshold mix: LVT %d, RVT %d, SLVT %d of %d cells, SLVT %.1f %% (limit %.0f %%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "FAIL: SLVT share over the limit"
  exit 1
}
puts "PASS"
