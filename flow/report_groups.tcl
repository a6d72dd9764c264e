source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/slack.tcl

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# slow corner alone, extracted as for the hand-off views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# a placed database is timed on estimated wires and ideal clocks, as in
# its stage; a routed one on the extraction, which the timer sees only
# once it is read back
if {[info exists ::env(REPORT_PLACED)]} {
  read_constraints $::env(FLOW_SDC)
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_dir/$design.spef
  read_spef $stage_dir/$design.spef

  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

source flow/path_groups.tcl

proc is_load {pin} {
  set direction [get_property $pin direction]
  expr {[get_property $pin is_port] ? $direction eq "output" : $direction eq "input"}
}

proc location {pin} {
  global block microns
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  }
  list [expr {double($x) / $microns}] [expr {double($y) / $microns}]
}

set paths_file $stage_dir/group_paths.txt
file delete $paths_file
set table {}
foreach {label from to} $groups {
  if {![llength $from] || ![llength $to]} {
    flow_fail "group $label: no objects to time"
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    flow_fail "group $label: no timed path"
  }
  set path [lindex $ends 0]
  set points [get_property $path points]

  # delay into a load pin is the wire's, into a driver pin the cell's
  set first [get_property [lindex $points 0] arrival]
  set previous $first
  set wire 0.0
  set cells {}
  set buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[is_load $pin]} {
      set wire [expr {$wire + $arrival - $previous}]
    } elseif {$point ne [lindex $points end]} {
      set cell [get_cells -of_objects $pin]
      lappend cells [get_full_name $cell]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        incr buffers
      }
    }
    set previous $arrival
  }
  set data [expr {$previous - $first}]
  lassign [location [get_property $path startpoint]] start_x start_y
  lassign [location [get_property [lindex $points end] pin]] end_x end_y
  set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]

  lappend table [list $label [get_property $path slack] [llength $cells] $buffers $data \
    [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}] $span \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $label
  report_checks -from $from -to $to -path_delay max -corner slow -fields {cap slew fanout} -digits 1 >> $paths_file
}

puts "group timing"
puts "worst setup slack at slow [worst_at slow max]"
puts [format "%-30s %8s %6s %8s %9s %6s %8s  %s" group slack cells buffers data_ps wire% span_um "start -> end"]
foreach row $table {
  lassign $row label slack cells buffers data share span start end
  puts [format "%-30s %8.1f %6d %8d %9.1f %6.1f %8.1f  %s -> %s" $label $slack $cells $buffers $data $share $span $start $end]
}
