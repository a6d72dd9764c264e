# latency of every register clock pin at every corner, midway between early and late
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 30.0}]
set port_limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 30.0}]
set macro_limit [expr {[info exists ::env(MACRO_SKEW_LIMIT)] ? $::env(MACRO_SKEW_LIMIT) : 30.0}]

proc pin_latency {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# registers that launch to an output or capture from an input
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 0
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n hresetn scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set registers $name 1
  }
}

set failed 0
puts "clock skew"
puts [format "%-6s %-6s %6s %9s %9s %9s %8s %9s %9s" clock corner sinks earliest mean latest skew port_gap macro_gap]
foreach clock {clk hclk} {
  foreach corner {slow fast} {
    set times {}
    set port_times {}
    set macro_times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set instance [get_cells -of_objects $pin]
      set cell [get_full_name $instance]
      if {[string match ICG* [get_property $instance ref_name]]} continue
      set time [pin_latency $pin $corner $clock]
      if {$time eq ""} continue
      # the SRAMs are no sinks of the tree, their offset is shown apart
      if {[string match fakeram* [get_property $instance ref_name]]} {
        lappend macro_times $time
        continue
      }
      lappend times $time
      if {[dict exists $registers $cell] && [dict get $registers $cell]} {
        lappend port_times $time
      }
    }
    if {![llength $times]} {
      puts "FAIL: $clock has no clocked registers at $corner"
      set failed 1
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set gap 0.0
    foreach time $port_times {
      set gap [expr {max($gap, abs($time - $mean))}]
    }
    set macro_gap 0.0
    foreach time $macro_times {
      set macro_gap [expr {max($macro_gap, abs($time - $mean))}]
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %8.1f %9.1f %9.1f" $clock $corner [llength $times] $earliest $mean $latest $skew $gap $macro_gap]
    if {$skew > $skew_limit} {
      puts "FAIL: $clock skew $skew ps at $corner over $skew_limit ps"
      set failed 1
    }
    if {$gap > $port_limit} {
      puts "FAIL: a port register of $clock lies $gap ps from the mean at $corner, over $port_limit ps"
      set failed 1
    }
    if {$macro_gap > $macro_limit} {
      puts [format "FAIL: an SRAM of %s lies %.1f ps from the mean at %s, over %s ps" $clock $macro_gap $corner $macro_limit]
      set failed 1
    }
  }
}
puts [expr {$failed ? "clock skew FAIL" : "clock skew PASS"}]
