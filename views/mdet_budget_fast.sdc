# made by make views (flow/views.tcl) from the final layout
# port budgets of one mdet at FF, counted from the clock pins of the instance named in the variable mdet
create_clock -name clk -period 888.8000 [get_ports {clk}]
set_clock_uncertainty -setup 27.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name hclk -period 2000.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 27.0000 hclk
set_clock_uncertainty -hold 8.0000 hclk
set_propagated_clock [get_clocks {hclk}]
set_load -pin_load 5.0000 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [all_inputs]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_timing_derate -cell_delay -early 0.9500 [get_cells $mdet]
set_timing_derate -cell_delay -late 1.0500 [get_cells $mdet]
set_input_delay -clock clk -reference_pin [get_pins $mdet/clk] -min -add_delay 121.2 [get_ports {apr_data[*] apr_valid in_data[*] in_valid llr_ready scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins $mdet/clk] -max -add_delay 588.0 [get_ports {apr_data[*] apr_valid}]
set_input_delay -clock hclk -reference_pin [get_pins $mdet/hclk] -min -add_delay 51.7 [get_ports {haddr[*] hready hsel hsize[*] htrans[*] hwdata[*] hwrite}]
set_input_delay -clock hclk -reference_pin [get_pins $mdet/hclk] -max -add_delay 1160.7 [get_ports {haddr[*] hready hsel hsize[*] htrans[*] hwdata[*] hwrite}]
set_input_delay -clock clk -reference_pin [get_pins $mdet/clk] -max -add_delay 500.0 [get_ports {in_data[*] in_valid llr_ready}]
set_input_delay -clock clk -reference_pin [get_pins $mdet/clk] -max -add_delay 244.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins $mdet/clk] -min -add_delay -122.0 [get_ports {apr_ready in_ready llr_data[*] llr_last llr_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30]}]
set_output_delay -clock clk -reference_pin [get_pins $mdet/clk] -max -add_delay 300.9 [get_ports {apr_ready}]
set_output_delay -clock hclk -reference_pin [get_pins $mdet/hclk] -min -add_delay -52.4 [get_ports {hrdata[*] hreadyout hresp scan_out[31]}]
set_output_delay -clock hclk -reference_pin [get_pins $mdet/hclk] -max -add_delay 1040.0 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay -clock clk -reference_pin [get_pins $mdet/clk] -max -add_delay 212.9 [get_ports {in_ready llr_data[*] llr_last llr_valid}]
set_output_delay -clock clk -reference_pin [get_pins $mdet/clk] -max -add_delay -43.1 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30]}]
set_output_delay -clock hclk -reference_pin [get_pins $mdet/hclk] -max -add_delay 40.0 [get_ports {scan_out[31]}]
