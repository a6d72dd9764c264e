module mdet #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [95:0]  llr_data,
  output logic         llr_last,
  input  logic         apr_valid,
  output logic         apr_ready,
  input  logic [95:0]  apr_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  if (LANES != 2) begin : g_lanes_check
    $error("mdet is built for LANES = 2 only");
  end

  logic         core_reset;
  logic [7:0]   reset;
  logic         hreset;
  logic         register_reset;
  logic [7:0]   stall;
  logic         stall_early;

  logic         configured_next;
  logic         enable_next;
  logic [1:0]   config_layers;
  logic [1:0]   config_modulation;
  logic [1:0]   config_passes;
  logic [7:0]   config_length;
  logic         pending;
  logic         configured_status;
  logic         busy_status;
  logic         core_reset_status;
  logic         commit_start;
  logic         register_enable;
  logic [1:0]   register_layers;
  logic [1:0]   register_modulation;
  logic [1:0]   register_passes;
  logic [7:0]   register_length;

  logic         first_beat;
  logic         second_beat;
  logic         input_ready_next;
  logic [7:0]   input_index;
  logic         busy;
  logic [1:0]   batch_passes;
  logic [7:0]   batch_length;
  logic         read_next;
  logic         read_issue_west;
  logic         read_issue_east;
  logic [7:0]   read_address_west;
  logic [7:0]   read_address_east;
  logic         transport_valid;
  logic [1:0]   transport_layers;
  logic [1:0]   transport_modulation;
  logic [1:0]   transport_pass;

  logic         buffer_write;
  logic [7:0]   buffer_address;
  logic [127:0] gain01_write_data;
  logic [127:0] gain23_write_data;
  logic [31:0]  noise_write_data;
  logic [63:0]  symbol_low_write_data;
  logic [31:0]  symbol_high_write_data;
  logic [127:0] gain01_read_data;
  logic [127:0] gain23_read_data;
  logic [31:0]  noise_read_data;
  logic [63:0]  symbol_low_read_data;
  logic [31:0]  symbol_high_read_data;
  logic         apriori_write;
  logic         apriori_write_notice;
  logic [7:0]   apriori_address;
  logic [191:0] apriori_write_data;
  logic [191:0] apriori_read_data;

  logic         detector_in_valid;
  logic [1:0]   detector_in_layers;
  logic [1:0]   detector_in_modulation;
  logic [1:0]   detector_in_pass;
  logic         detector_in_last;
  logic [255:0] lane_gain;
  logic [31:0]  lane_noise;
  logic [95:0]  lane_symbol;
  logic [191:0] lane_apriori;
  logic         detector_out_valid;
  logic [1:0]   detector_out_layers;
  logic [1:0]   detector_out_modulation;
  logic [1:0]   detector_out_pass;
  logic         detector_out_last;
  logic [191:0] detector_out_llr;
  logic         row_valid;
  logic         row_last;
  logic [191:0] row;

  assign scan_out = 32'd0;

  // resets
  mdet_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  mdet_reset_pipeline #(
    .COPIES (8)
  ) u_core_reset_pipeline (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  mdet_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (hreset)
  );

  // the register file leaves reset two cycles after the status
  // synchronizers, so that its first access reads settled status
  mdet_reset_pipeline #(
    .COPIES (1)
  ) u_fabric_reset_pipeline (
    .clk       (hclk),
    .reset_in  (hreset),
    .reset_out (register_reset)
  );

  // fabric registers and their crossing
  mdet_regfile u_regfile (
    .hclk         (hclk),
    .hreset       (register_reset),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .pending      (pending),
    .configured   (configured_status),
    .busy         (busy_status),
    .core_reset   (core_reset_status),
    .commit_start (commit_start),
    .enable       (register_enable),
    .layers       (register_layers),
    .modulation   (register_modulation),
    .passes       (register_passes),
    .length       (register_length)
  );

  mdet_config_sync u_config_sync (
    .hclk              (hclk),
    .hreset            (hreset),
    .register_reset    (register_reset),
    .clk               (clk),
    .rst               (reset[0]),
    .scan_en           (scan_en),
    .commit_start      (commit_start),
    .commit_enable     (register_enable),
    .commit_layers     (register_layers),
    .commit_modulation (register_modulation),
    .commit_passes     (register_passes),
    .commit_length     (register_length),
    .pending           (pending),
    .configured_status (configured_status),
    .busy_status       (busy_status),
    .core_reset_status (core_reset_status),
    .busy              (busy),
    .core_reset        (reset[0]),
    .configured_next   (configured_next),
    .enable_next       (enable_next),
    .layers            (config_layers),
    .modulation        (config_modulation),
    .passes            (config_passes),
    .length            (config_length)
  );

  // sequencing
  mdet_pass_control u_pass_control (
    .clk                  (clk),
    .rst                  (reset[1]),
    .stall                (stall[1]),
    .stall_early          (stall_early),
    .configured_next      (configured_next),
    .enable_next          (enable_next),
    .config_layers        (config_layers),
    .config_modulation    (config_modulation),
    .config_passes        (config_passes),
    .config_length        (config_length),
    .first_beat           (first_beat),
    .second_beat          (second_beat),
    .apriori_write        (apriori_write_notice),
    .input_ready_next     (input_ready_next),
    .input_index          (input_index),
    .busy                 (busy),
    .batch_passes         (batch_passes),
    .batch_length         (batch_length),
    .read_next            (read_next),
    .read_issue_west      (read_issue_west),
    .read_issue_east      (read_issue_east),
    .read_address_west    (read_address_west),
    .read_address_east    (read_address_east),
    .transport_valid      (transport_valid),
    .transport_layers     (transport_layers),
    .transport_modulation (transport_modulation),
    .transport_pass       (transport_pass),
    .detector_valid       (detector_in_valid),
    .detector_layers      (detector_in_layers),
    .detector_modulation  (detector_in_modulation),
    .detector_pass        (detector_in_pass),
    .detector_last        (detector_in_last)
  );

  // west side
  mdet_input_port u_input_port (
    .clk                    (clk),
    .rst                    (reset[2]),
    .scan_en                (scan_en),
    .stall                  (stall[2]),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_data                (in_data),
    .ready_next             (input_ready_next),
    .index                  (input_index),
    .first_beat             (first_beat),
    .second_beat            (second_beat),
    .buffer_write           (buffer_write),
    .buffer_address         (buffer_address),
    .gain01_write_data      (gain01_write_data),
    .gain23_write_data      (gain23_write_data),
    .noise_write_data       (noise_write_data),
    .symbol_low_write_data  (symbol_low_write_data),
    .symbol_high_write_data (symbol_high_write_data),
    .transport_valid        (transport_valid),
    .gain01_read_data       (gain01_read_data),
    .gain23_read_data       (gain23_read_data),
    .noise_read_data        (noise_read_data),
    .symbol_low_read_data   (symbol_low_read_data),
    .symbol_high_read_data  (symbol_high_read_data),
    .lane_gain              (lane_gain),
    .lane_noise             (lane_noise),
    .lane_symbol            (lane_symbol)
  );

  mdet_buffer_256x128 u_buf_gain01 (
    .clk           (clk),
    .rst           (reset[3]),
    .scan_en       (scan_en),
    .read          (read_issue_west),
    .read_address  (read_address_west),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (gain01_write_data),
    .read_data     (gain01_read_data)
  );

  mdet_buffer_256x128 u_buf_gain23 (
    .clk           (clk),
    .rst           (reset[3]),
    .scan_en       (scan_en),
    .read          (read_issue_west),
    .read_address  (read_address_west),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (gain23_write_data),
    .read_data     (gain23_read_data)
  );

  mdet_buffer_256x32 u_buf_noise (
    .clk           (clk),
    .rst           (reset[3]),
    .scan_en       (scan_en),
    .read          (read_issue_west),
    .read_address  (read_address_west),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (noise_write_data),
    .read_data     (noise_read_data)
  );

  mdet_buffer_256x64 u_buf_symbol_lo (
    .clk           (clk),
    .rst           (reset[3]),
    .scan_en       (scan_en),
    .read          (read_issue_west),
    .read_address  (read_address_west),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (symbol_low_write_data),
    .read_data     (symbol_low_read_data)
  );

  mdet_buffer_256x32 u_buf_symbol_hi (
    .clk           (clk),
    .rst           (reset[3]),
    .scan_en       (scan_en),
    .read          (read_issue_west),
    .read_address  (read_address_west),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (symbol_high_write_data),
    .read_data     (symbol_high_read_data)
  );

  // east side
  mdet_apriori_port u_apriori_port (
    .clk           (clk),
    .rst           (reset[4]),
    .scan_en       (scan_en),
    .apr_valid     (apr_valid),
    .apr_ready     (apr_ready),
    .apr_data      (apr_data),
    .busy          (busy),
    .batch_passes  (batch_passes),
    .batch_length  (batch_length),
    .read_issue    (read_issue_east),
    .read_next     (read_next),
    .write         (apriori_write),
    .write_notice  (apriori_write_notice),
    .write_address (apriori_address),
    .write_data    (apriori_write_data)
  );

  mdet_buffer_256x64 #(
    .LOAD_ON_WRITE (1'b0)
  ) u_buf_apriori0 (
    .clk           (clk),
    .rst           (reset[5]),
    .scan_en       (scan_en),
    .read          (read_issue_east),
    .read_address  (read_address_east),
    .write         (apriori_write),
    .write_address (apriori_address),
    .write_data    (apriori_write_data[63:0]),
    .read_data     (apriori_read_data[63:0])
  );

  mdet_buffer_256x64 #(
    .LOAD_ON_WRITE (1'b0)
  ) u_buf_apriori1 (
    .clk           (clk),
    .rst           (reset[5]),
    .scan_en       (scan_en),
    .read          (read_issue_east),
    .read_address  (read_address_east),
    .write         (apriori_write),
    .write_address (apriori_address),
    .write_data    (apriori_write_data[127:64]),
    .read_data     (apriori_read_data[127:64])
  );

  mdet_buffer_256x64 #(
    .LOAD_ON_WRITE (1'b0)
  ) u_buf_apriori2 (
    .clk           (clk),
    .rst           (reset[5]),
    .scan_en       (scan_en),
    .read          (read_issue_east),
    .read_address  (read_address_east),
    .write         (apriori_write),
    .write_address (apriori_address),
    .write_data    (apriori_write_data[191:128]),
    .read_data     (apriori_read_data[191:128])
  );

  mdet_reorder_in u_reorder_in (
    .clk        (clk),
    .scan_en    (scan_en),
    .stall      (stall[3]),
    .valid      (transport_valid),
    .layers     (transport_layers),
    .modulation (transport_modulation),
    .pass       (transport_pass),
    .bank_data  (apriori_read_data),
    .apriori    (lane_apriori)
  );

  // lanes
  mdet_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk         (clk),
    .rst         (reset[6]),
    .scan_en     (scan_en),
    .stall       (stall[7:4]),
    .in_valid    (detector_in_valid),
    .in_layers   (detector_in_layers),
    .in_mod      (detector_in_modulation),
    .in_pass     (detector_in_pass),
    .in_last     (detector_in_last),
    .in_gain     (lane_gain),
    .in_noise    (lane_noise),
    .in_symbol   (lane_symbol),
    .in_apriori  (lane_apriori),
    .out_valid   (detector_out_valid),
    .out_layers  (detector_out_layers),
    .out_mod     (detector_out_modulation),
    .out_pass    (detector_out_pass),
    .out_last    (detector_out_last),
    .out_llr     (detector_out_llr)
  );

  // output side
  mdet_reorder_out u_reorder_out (
    .clk       (clk),
    .rst       (reset[7]),
    .scan_en   (scan_en),
    .stall     (stall[0]),
    .valid     (detector_out_valid),
    .layers    (detector_out_layers),
    .last      (detector_out_last),
    .llr       (detector_out_llr),
    .row_valid (row_valid),
    .row_last  (row_last),
    .row       (row)
  );

  mdet_llr_port #(
    .STALL_COPIES (8)
  ) u_llr_port (
    .clk         (clk),
    .rst         (reset[7]),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_last    (row_last),
    .row         (row),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .stall_early (stall_early),
    .stall       (stall)
  );

endmodule
