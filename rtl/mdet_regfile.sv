module mdet_regfile (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        pending,
  input  logic        configured,
  input  logic        busy,
  input  logic        core_reset,
  output logic        commit_start,
  output logic        enable,
  output logic [1:0]  layers,
  output logic [1:0]  modulation,
  output logic [1:0]  passes,
  output logic [7:0]  length
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        address_phase;
  logic        address_clock;
  logic [11:0] request_address;
  logic        request_write;
  logic [2:0]  request_size;
  logic        legal;
  logic        select_id;
  logic        select_ctrl;
  logic        select_config;
  logic        select_commit;
  logic        select_status;
  logic        bad_config;
  logic        bad_commit;
  logic        error;
  logic        perform;
  logic [31:0] read_value;

  assign address_phase = hsel & htrans[1] & hready;

  // address phase
  mdet_clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (address_phase),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_address <= haddr;
    request_write <= hwrite;
    request_size <= hsize;
  end

  // decode
  assign legal = (request_size == 3'b010) && (request_address[1:0] == 2'b00) && (request_address[11:5] == 7'd0);
  assign select_id = legal && (request_address[4:2] == 3'd0);
  assign select_ctrl = legal && (request_address[4:2] == 3'd1);
  assign select_config = legal && (request_address[4:2] == 3'd2);
  assign select_commit = legal && (request_address[4:2] == 3'd3);
  assign select_status = legal && (request_address[4:2] == 3'd4);
  assign bad_config = (hwdata[5:4] == 2'd3) || (hwdata[9:8] == 2'd0);
  assign bad_commit = hwdata[0] && pending;

  always_comb begin
    if (request_write) begin
      error = !(select_ctrl || (select_config && !bad_config) || (select_commit && !bad_commit));
    end else begin
      error = !(select_id || select_ctrl || select_config || select_commit || select_status);
    end
  end

  assign perform = (state == WAIT) && !hreset && !error;
  assign commit_start = perform && request_write && select_commit && hwdata[0];

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = 32'h4D444554;
    end
    if (select_ctrl) begin
      read_value[0] = enable;
    end
    if (select_config) begin
      read_value[1:0] = layers;
      read_value[5:4] = modulation;
      read_value[9:8] = passes;
      read_value[23:16] = length;
    end
    if (select_status) begin
      read_value[3:0] = {core_reset, busy, configured, pending};
    end
  end

  // response
  // an address phase taken while the synchronized reset is still active is
  // held with hreadyout low until the reset ends, because the master has
  // already left reset. A stray wait state is cleared while hready is high.
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      state <= WAIT;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else if (hreset) begin
      if ((state != WAIT) || hready) begin
        state <= IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      unique case (state)
        WAIT: begin
          state <= error ? ERROR : IDLE;
          hreadyout <= !error;
          hresp <= error;
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (hreset) begin
      hrdata <= 32'd0;
    end else if (perform && !request_write) begin
      hrdata <= read_value;
    end else begin
      hrdata <= 32'd0;
    end
  end

  // registers
  always_ff @(posedge hclk) begin
    if (hreset) begin
      enable <= 1'b0;
      layers <= 2'd3;
      modulation <= 2'd2;
      passes <= 2'd3;
      length <= 8'hFF;
    end else if (perform && request_write) begin
      if (select_ctrl) begin
        enable <= hwdata[0];
      end
      if (select_config) begin
        layers <= hwdata[1:0];
        modulation <= hwdata[5:4];
        passes <= hwdata[9:8];
        length <= hwdata[23:16];
      end
    end
  end

endmodule
