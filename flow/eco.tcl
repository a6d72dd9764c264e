source flow/setup.tcl
source flow/tree_constraints.tcl
set block [ord::get_db_block]

# the routed stage's extraction, for both corners
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
source flow/slack.tcl
puts "timing before the eco"
puts "setup slack at slow [worst_at slow max]"
report_tns -max -digits 1
puts "hold slack at slow [worst_at slow min]"
puts "hold slack at fast [worst_at fast min]"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# only ends that miss are mended, so that a met layout stays as routed; a
# margin of 0 would still pad the ends that meet hold narrowly
global_route -start_incremental
source flow/scan_slew.tcl
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin -0.1 -skip_pin_swap

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets on changed or moved cells lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
source flow/report_routed.tcl

# the tree on extracted wires, as the final check reads it
source scripts/clock_skew.tcl
if {$failed} {
  flow_fail "clock skew over its limits on extracted wires"
}
