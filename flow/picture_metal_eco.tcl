read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# spares in use, the free ones, the REVISION ties of bit 0, then the routed nets
set used 0
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set in_use 0
    if {[string match TIE* [[$inst getMaster] getName]]} {
      gui::highlight_inst $name 1
      incr free
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set in_use [expr {[llength [[$iterm getNet] getITerms]] > 1}]
      }
    }
    if {$in_use} {
      gui::highlight_inst $name 0
      incr used
    } else {
      gui::highlight_inst $name 1
      incr free
    }
  } elseif {[string match revision_b00_* $name]} {
    gui::highlight_inst $name 2
  }
}
set routed 0
set list [open $::env(ROUTED_LIST)]
foreach name [split [string trim [read $list]] \n] {
  if {[$block findNet $name] eq "NULL"} continue
  gui::highlight_net $name 3
  incr routed
}
close $list
puts "metal picture: $used spares in use, $free free, $routed nets routed again"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]] \
  -width $::env(PICTURE_WIDTH) [file normalize $::env(STAGE_IMAGE)]

# the change up close, between the register file and pass control
save_image -area $::env(ZOOM_AREA) -width $::env(PICTURE_WIDTH) [file normalize $::env(ZOOM_IMAGE)]
exit
