read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# the ECO's cells by part, in the order of the legend
set parts {sideband llr apriori regfile}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^eco_([a-z]+)_} $name -> part]} {
  } elseif {[regexp {[._]sign\$|^u_detector\.tag\\\[[0-9]+\\\]\\\[5\\\]\$} $name]} {
    set part sideband
  } else {
    continue
  }
  set group [lsearch -exact $parts $part]
  if {$group < 0} {
    error "eco picture: no part for $name"
  }
  dict incr counts $part
  gui::highlight_inst $name $group
}
dict for {part count} $counts {
  puts "eco part $part $count cells"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]] \
  -width $::env(PICTURE_WIDTH) [file normalize $::env(STAGE_IMAGE)]
exit
