source $::env(FLOW_SETTINGS)
source flow/checks.tcl

set design $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
set corner $::env(REPORT_CORNER)
file mkdir $stage_dir

# one corner a session, extracted as for the hand-off views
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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

proc data_ends {patterns} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $patterns] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk SE SI}} {
      lappend pins $pin
    }
  }
  return $pins
}

# the groups whose paths the sign ECO touches
set groups [list \
  "worst of the design" [data_ends *] \
  "LLR port output register" [data_ends {u_llr_port.llr_data*}] \
  "reorder from the a-priori read" [data_ends {u_reorder_in.*}] \
  "register file" [data_ends {u_regfile.*}] \
  "configuration crossing" [data_ends {u_config_sync.*}] \
  "pass control side-band" [data_ends {u_pass_control.*}] \
  "detector side-band" [data_ends {u_detector.tag* u_detector.out_*}] \
  "reorder and skid side-band" [data_ends {u_reorder_out.row_* u_reorder_out.permuted_last* u_reorder_out.permuted_sign* u_llr_port.head_* u_llr_port.tail_*}] \
]

puts "eco groups at $corner"
foreach {label ends} $groups {
  if {![llength $ends]} {
    flow_fail "group $label: nothing to time"
  }
  foreach side {max min} {
    set paths [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      flow_fail "group $label: no timed path"
    }
    dict set slack $side [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts [format "eco group %-32s setup %8s  hold %8s" $label [dict get $slack max] [dict get $slack min]]
}
