add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails, straps, and the mesh that the chip feeds from above
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break the spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid: M5 straps over each macro reach its M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
