source $::env(FLOW_SETTINGS)
source flow/checks.tcl

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, or the timing model mixes the corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners $corner
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# wires
# extracted once by the open extractor, as the sign-off extracts them, since
# the router's own extraction put about 15% more capacitance on each net; the
# timer sees the wires only through the SPEF
read_spef $::env(VIEW_SPEF)

# the model's inputs carry no driving cell, so the integration's own drivers count once
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# the router times the inputs of one gate on one net as switching together,
# 5.3 ps more on the a-priori input path at SS than the sign-off's timer gives.
# Views from release 1.3 on take each input alone, and earlier ones stay as
# they were written
if {[info exists ::env(VIEW_SEPARATE_INPUTS)]} {
  source $::env(ROUTER_HOOKS)/views.tcl
}
write_timing_model -corner $corner -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/$design.v
}

# constraints of a parent
# the block's constraints choose the reference register with their drivers in
# place, and the model must not hold the drivers, so they come only now
read_constraints $::env(VIEW_DRIVERS)
write_sdc $stage_dir/block.sdc

# the sign-off's timer counts each budget from the reference register, late for
# setup and early for hold at inputs and outputs alike, with no common clock
# path removed, while the parent sees one arrival at the clock pin without
# derates, so each budget moves by the reference's arrival less the pin's
# arrival on the other side of the check
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] end]
  set instance [get_cells [get_full_name [$reference instance]]]
  set data_pins [get_pins -of_objects $instance -filter "direction == input"]
  foreach side {max min} {
    set ends [find_timing_paths -to $data_pins -path_delay $side]
    if {![llength $ends]} {
      flow_fail "no timed path ends at the reference register [get_full_name $instance]"
    }
    set path [[lindex $ends 0] target_clk_path]
    dict set arrivals $side [list [expr {1e12 * [$path arrival]}] [expr {1e12 * [[$path start_path] arrival]}]]
  }
  lassign [dict get $arrivals max] reference_early pin_early
  lassign [dict get $arrivals min] reference_late pin_late
  dict set shifts $name input max [expr {$reference_late - $pin_early}]
  dict set shifts $name input min [expr {$reference_early - $pin_late}]
  dict set shifts $name output max [expr {$pin_late - $reference_late}]
  dict set shifts $name output min [expr {$pin_early - $reference_early}]
  dict set clock_pins $name [get_full_name [lindex [get_property $clock sources] 0]]
  puts [format "budget reference %s %s: %s, %.1f ps late, %.1f ps early, clock pin %.1f ps late, %.1f ps early" \
    $name $corner [get_full_name $reference] $reference_late $reference_early $pin_late $pin_early]
}

# ports of each bus, so that a whole bus is written as one pattern
foreach port [get_ports *] {
  regexp {^([^\[]+)} [get_full_name $port] -> base
  dict incr bus_widths $base
}
set input_names [lsort [lmap port [all_inputs] { get_full_name $port }]]
set output_names [lsort [lmap port [all_outputs] { get_full_name $port }]]
proc port_objects {names} {
  global bus_widths input_names output_names
  set names [lsort $names]
  if {$names eq $input_names} { return {[all_inputs]} }
  if {$names eq $output_names} { return {[all_outputs]} }
  set patterns {}
  foreach name $names {
    regexp {^([^\[]+)} $name -> base
    dict lappend members $base $name
  }
  dict for {base members} $members {
    if {[llength $members] == [dict get $bus_widths $base] && [llength $members] > 1} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return "\[get_ports {[join [lsort -dictionary $patterns] { }]}\]"
}

# the clocks, drivers and loads as the block states them, and each budget moved
set stream [open $stage_dir/block.sdc]
set lines [split [read $stream] \n]
close $stream
set groups {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> kind value name side port]} {
      flow_fail "unread port budget: $line"
    }
    set shifted [expr {$value + [dict get $shifts $name $kind $side]}]
    set command [format {set_%s_delay -clock %s -reference_pin [get_pins $mdet/%s] -%s -add_delay %.1f} \
      $kind $name [dict get $clock_pins $name] $side $shifted]
    dict lappend groups $command $port
  } elseif {[regexp {^((?:create_clock|set_case_analysis|set_driving_cell|set_load) .*)\[get_ports \{([^\}]+)\}\]$} \
    $line -> command port]} {
    dict lappend groups [string trimright $command] $port
  } elseif {[regexp {^set_(clock_uncertainty|propagated_clock) } $line]} {
    dict set groups $line {}
  } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
    # the model's clock-to-output arcs come out without the block's derates,
    # while its setup and hold arcs hold them, so the parent derates the instance
    dict set groups [format {set_timing_derate -cell_delay -%s %s [get_cells $mdet]} $side $factor] {}
  }
}
set stream [open $stage_dir/${design}_budget_$corner.sdc w]
puts $stream "# port budgets of one $design at [dict get {slow SS fast FF} $corner], counted from the clock pins of the instance named in the variable mdet"
foreach delays {0 1} {
  dict for {command ports} $groups {
    if {[string match set_*put_delay* $command] == $delays} {
      puts $stream [expr {[llength $ports] ? "$command [port_objects $ports]" : $command}]
    }
  }
}
close $stream
