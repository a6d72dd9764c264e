set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# the core clock enters at the middle of the south edge
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# west edge: input stream
set_io_pin_constraint -region left:* -pin_names [port_names {in_valid in_ready in_data[*]}]

# east edge: llr stream to the north, a-priori stream to the south
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region right:$middle-$die_height -pin_names [port_names {llr_valid llr_ready llr_last llr_data[*]}]
set_io_pin_constraint -region right:0-$middle -pin_names [port_names {apr_valid apr_ready apr_data[*]}]

# south edge: fabric port west of the clock, test and reset east of it
set west_end [expr {$die_width / 2 - 2}]
set east_start [expr {$die_width / 2 + 2}]
set_io_pin_constraint -region bottom:$pin_corner_keepout-$west_end \
  -pin_names [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*]}]
set_io_pin_constraint -region bottom:$east_start-[expr {$die_width - $pin_corner_keepout}] \
  -pin_names [port_names {rst_n scan_en test_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout
