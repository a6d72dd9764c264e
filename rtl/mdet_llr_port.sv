module mdet_llr_port #(
  parameter int STALL_COPIES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    row_valid,
  input  logic                    row_last,
  input  logic [191:0]            row,
  output logic                    llr_valid,
  input  logic                    llr_ready,
  output logic [95:0]             llr_data,
  output logic                    llr_last,
  output logic                    stall_early,
  output logic [STALL_COPIES-1:0] stall
);

  logic        stall_local;
  logic        second_pending;
  logic        emit_first;
  logic        emit_second;
  logic        emit;
  logic [95:0] beat_data;
  logic        beat_last;
  logic        take;
  logic        queued;
  logic [1:0]  count;
  logic [1:0]  count_taken;
  logic [1:0]  count_held;
  logic [1:0]  count_next;
  logic        stall_taken;
  logic        stall_held;
  logic        valid_next;
  logic [95:0] head_data;
  logic        head_last;
  logic [95:0] tail_data;
  logic        tail_last;
  logic        head_load;
  logic        tail_load;
  logic        output_load;
  logic        head_clock;
  logic        tail_clock;
  logic        output_clock;

  // beats from the row, first half then second half
  assign emit_first = row_valid & !stall_local;
  assign emit_second = second_pending & !stall_local;
  assign emit = emit_first | emit_second;
  assign beat_data = emit_second ? row[191:96] : row[95:0];
  assign beat_last = emit_second & row_last;

  // output register with a two-beat skid buffer behind it
  // every term is formed for both values of take, which llr_ready then
  // selects, because llr_ready arrives late in the cycle
  assign take = !llr_valid | llr_ready;
  assign queued = count != 2'd0;
  assign count_taken = queued ? count - 2'd1 + {1'b0, emit} : 2'd0;
  assign count_held = count + {1'b0, emit};
  assign count_next = take ? count_taken : count_held;
  assign valid_next = take ? (queued | emit) : 1'b1;
  assign head_load = take ? (queued & ((count == 2'd2) | emit)) : (emit & (count == 2'd0));
  assign tail_load = take ? (emit & (count == 2'd2)) : (emit & (count == 2'd1));
  assign output_load = take & (queued | emit);
  assign stall_taken = ({1'b0, count} + {2'b0, emit}) >= 3'd2;
  assign stall_held = queued | emit;

  mdet_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  mdet_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clock)
  );

  mdet_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= (count == 2'd2) ? tail_data : beat_data;
    head_last <= (count == 2'd2) ? tail_last : beat_last;
  end

  always_ff @(posedge tail_clock) begin
    tail_data <= beat_data;
    tail_last <= beat_last;
  end

  always_ff @(posedge output_clock) begin
    llr_data <= queued ? head_data : beat_data;
  end

  // stall
  // the copies take effect one cycle after the early stall, so one more
  // beat can arrive once two are held, and three places absorb it
  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
      count <= 2'd0;
      stall_early <= 1'b0;
      stall_local <= 1'b0;
      stall <= '0;
    end else begin
      if (!stall_local) begin
        second_pending <= row_valid;
      end
      llr_valid <= valid_next;
      if (output_load) begin
        llr_last <= queued ? head_last : beat_last;
      end
      count <= count_next;
      stall_early <= take ? stall_taken : stall_held;
      stall_local <= stall_early;
      stall <= {STALL_COPIES{stall_early}};
    end
  end

endmodule
