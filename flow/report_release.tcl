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

# the groups of the path report, setup and hold
source flow/path_groups.tcl
puts "release groups at $corner"
set paths_file $stage_dir/group_paths.txt
file delete $paths_file
foreach {label from to} $groups {
  if {![llength $from] || ![llength $to]} {
    flow_fail "group $label: no objects to time"
  }
  foreach side {max min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      dict set slack $side [format %.1f [get_property [lindex $paths 0] slack]]
    } elseif {$side eq "min"} {
      # the crossings carry a maximum delay and no hold check
      dict set slack $side untimed
    } else {
      flow_fail "group $label: no timed path"
    }
  }
  set stream [open $paths_file a]
  puts $stream "group $label"
  close $stream
  report_checks -from $from -to $to -path_delay max -fields {cap slew fanout} -digits 1 >> $paths_file
  puts [format "release group %-34s setup %8s  hold %8s" $label [dict get $slack max] [dict get $slack min]]
}
