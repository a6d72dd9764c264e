read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# clusters with two spare flip-flops, those with more, then the REVISION cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
    dict lappend clusters $cluster $name
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict incr flops $cluster
    }
  } elseif {[string match revision_* $name]} {
    lappend revision $name
  }
}
dict for {cluster names} $clusters {
  set group [expr {[dict get $flops $cluster] > 2 ? 1 : 0}]
  dict incr counts $group [llength $names]
  foreach name $names {
    gui::highlight_inst $name $group
  }
}
foreach name $revision {
  gui::highlight_inst $name 2
}
puts "spare picture: [dict size $clusters] clusters, [dict get $counts 0] cells in standard clusters, [dict get $counts 1] in control clusters, [llength $revision] REVISION cells"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]] \
  -width $::env(PICTURE_WIDTH) [file normalize $::env(STAGE_IMAGE)]
exit
