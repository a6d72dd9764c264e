source flow/setup.tcl

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_replace.tcl
source flow/macros.tcl
check_macros
# a release that keeps an earlier release's pins names their list in its settings
if {[info exists pin_list]} {
  source flow/pins_frozen.tcl
} else {
  source flow/pins.tcl
}

# rows stop a halo short of each macro, which keeps cells off its pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/power.tcl
check_supplies

report_design_area
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
