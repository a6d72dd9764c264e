# scan and clock pins are left out, so that no stitch between units counts as a path
proc data_ends {patterns} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $patterns] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk SE SI}} {
      lappend pins $pin
    }
  }
  return $pins
}

set west_srams {u_buf_gain01.* u_buf_gain23.* u_buf_noise.* u_buf_symbol_lo.* u_buf_symbol_hi.*}
set west_macros {u_buf_gain01.u_ram u_buf_gain23.u_ram u_buf_noise.u_ram u_buf_symbol_lo.u_ram u_buf_symbol_hi.u_ram}
set lanes {u_detector.g_lane*}
set ahb_inputs {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set ahb_outputs {hreadyout hresp hrdata[*]}
set groups [list \
  "worst of the design" [all_registers -clock_pins] [all_registers -data_pins] \
  "west SRAMs to read registers" [get_cells $west_macros] [data_ends $west_srams] \
  "read registers to transport" [get_cells $west_srams] [data_ends u_input_port.lane_*] \
  "transport to lanes" [get_cells u_input_port.lane_*] [data_ends $lanes] \
  "a-priori SRAMs to read registers" [get_cells u_buf_apriori*.u_ram] [data_ends u_buf_apriori*] \
  "a-priori read to reorder" [get_cells u_buf_apriori*] [data_ends u_reorder_in.*] \
  "reorder to lanes and mappers" [get_cells u_reorder_in.*] [data_ends $lanes] \
  "mappers to exchange" [get_cells $lanes.u_mapper.*] [data_ends {u_detector.u_exchange.* u_detector.g_lane*.u_lane.swap_*}] \
  "exchange to cancellation" [get_cells u_detector.u_exchange.*] [data_ends $lanes] \
  "demapper to output register" [get_cells $lanes.u_demapper.*] [data_ends {u_detector.first_llr* u_detector.second_llr*}] \
  "output register to reorder" [get_cells {u_detector.first_llr* u_detector.second_llr*}] [data_ends u_reorder_out.*] \
  "reorder to LLR port" [get_cells u_reorder_out.*] [data_ends u_llr_port.*] \
  "LLR port to pins" [get_cells u_llr_port.*] [get_ports {llr_valid llr_last llr_data[*]}] \
  "input pins to input port" [get_ports {in_valid in_data[*]}] [data_ends u_input_port.*] \
  "input port to SRAM writes" [get_cells u_input_port.*] [data_ends $west_macros] \
  "a-priori pins to a-priori port" [get_ports {apr_valid apr_data[*]}] [data_ends u_apriori_port.*] \
  "a-priori port to SRAM writes" [get_cells u_apriori_port.*] [data_ends u_buf_apriori*.u_ram] \
  "AHB-Lite pins to registers" [get_ports $ahb_inputs] [data_ends u_regfile.*] \
  "registers to AHB-Lite pins" [get_cells u_regfile.*] [get_ports $ahb_outputs] \
  "crossing, core to fabric" [get_clocks clk] [get_clocks hclk] \
  "crossing, fabric to core" [get_clocks hclk] [get_clocks clk] \
]
