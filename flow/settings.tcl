# outline
set cell_area 5741.4
set scan_area 578.8
set macro_area 6320.16
set utilization 0.46
set aspect 1.6
set core_area 27479.0
set core_width 209.52
set core_height 130.95
set core_margin 2.16

# floorplan
set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set macro_halo_x 2.5
set macro_halo_y 2.16
set channel 5.0
set macro_pitch_x 0.054
set macro_pitch_y 2.16

# pins
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_corner_keepout 10.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 4.32
set m5_offset 1.08
set m6_width 0.288
set m6_pitch 4.32
set m6_offset 1.08
set m7_width 0.544
# the lone SRAM at the east edge lies 28 um from the nearest VDD bump and drops 3.0% at a pitch of 21.6
set m7_pitch 10.8
set m7_offset 5.4
set mesh_width 1.6
# under 16 um less the strap width, so that every bump pad covers a strap of its own net
set mesh_pitch 10.8
set mesh_offset 5.4
set sram_strap_width 0.12
set sram_strap_pitch 2.16
set sram_strap_offset 0.54

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* SDFL*}

# scan
set scan_chains 32
set lockup_cell DLLx1_ASAP7_75t_L

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_bound 25
# clusters of at most 40 um keep the leaves near the SRAM groups off chained leaf buffers
set clock_cluster_diameter 40
set clock_trunk_layers {M4 M5 M6 M7}
set clock_sram_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# resistance (kohm/um) and capacitance (fF/um) of M7, which carries four fifths
# of the routed SRAM clock wires and M6 nearly all the rest
set clock_sram_wire_rc {0.0125311 0.147030}
set hold_margin 5

# route
set slew_margin 10

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
