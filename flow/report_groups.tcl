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

# the timer sees the extraction only once it is read back
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# scan and clock pins are left out, so that no stitch between units counts as a path
proc data_ends {patterns} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $patterns] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk SE SI}} {
      lappend pins $pin
    }
  }
  return $pins
}

set west_srams {u_buf_gain01.* u_buf_gain23.* u_buf_noise.* u_buf_symbol_lo.* u_buf_symbol_hi.*}
set west_macros {u_buf_gain01.u_ram u_buf_gain23.u_ram u_buf_noise.u_ram u_buf_symbol_lo.u_ram u_buf_symbol_hi.u_ram}
set lanes {u_detector.g_lane*}
set ahb_inputs {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set ahb_outputs {hreadyout hresp hrdata[*]}
set groups [list \
  "worst of the design" [all_registers -clock_pins] [all_registers -data_pins] \
  "west SRAMs to read registers" [get_cells $west_macros] [data_ends $west_srams] \
  "read registers to transport" [get_cells $west_srams] [data_ends u_input_port.lane_*] \
  "transport to lanes" [get_cells u_input_port.lane_*] [data_ends $lanes] \
  "a-priori SRAMs to read registers" [get_cells u_buf_apriori*.u_ram] [data_ends u_buf_apriori*] \
  "a-priori read to reorder" [get_cells u_buf_apriori*] [data_ends u_reorder_in.*] \
  "reorder to lanes and mappers" [get_cells u_reorder_in.*] [data_ends $lanes] \
  "mappers to exchange" [get_cells $lanes.u_mapper.*] [data_ends {u_detector.u_exchange.* u_detector.g_lane*.u_lane.swap_*}] \
  "exchange to cancellation" [get_cells u_detector.u_exchange.*] [data_ends $lanes] \
  "demapper to output register" [get_cells $lanes.u_demapper.*] [data_ends {u_detector.first_llr* u_detector.second_llr*}] \
  "output register to reorder" [get_cells {u_detector.first_llr* u_detector.second_llr*}] [data_ends u_reorder_out.*] \
  "reorder to LLR port" [get_cells u_reorder_out.*] [data_ends u_llr_port.*] \
  "LLR port to pins" [get_cells u_llr_port.*] [get_ports {llr_valid llr_last llr_data[*]}] \
  "input pins to input port" [get_ports {in_valid in_data[*]}] [data_ends u_input_port.*] \
  "input port to SRAM writes" [get_cells u_input_port.*] [data_ends $west_macros] \
  "a-priori pins to a-priori port" [get_ports {apr_valid apr_data[*]}] [data_ends u_apriori_port.*] \
  "a-priori port to SRAM writes" [get_cells u_apriori_port.*] [data_ends u_buf_apriori*.u_ram] \
  "AHB-Lite pins to registers" [get_ports $ahb_inputs] [data_ends u_regfile.*] \
  "registers to AHB-Lite pins" [get_cells u_regfile.*] [get_ports $ahb_outputs] \
  "crossing, core to fabric" [get_clocks clk] [get_clocks hclk] \
  "crossing, fabric to core" [get_clocks hclk] [get_clocks clk] \
]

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
