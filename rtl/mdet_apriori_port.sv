module mdet_apriori_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         apr_valid,
  output logic         apr_ready,
  input  logic [95:0]  apr_data,
  input  logic         busy,
  input  logic [1:0]   batch_passes,
  input  logic [7:0]   batch_length,
  input  logic         read_issue,
  input  logic         read_next,
  output logic         write,
  output logic         write_notice,
  output logic [7:0]   write_address,
  output logic [191:0] write_data
);

  logic        expect_second;
  logic        first_beat;
  logic        second_beat;
  logic [95:0] beat0_data;
  logic        beat0_clock;
  logic        row_clock;
  logic [7:0]  row_index;
  logic [2:0]  row_pass;
  logic        row_wraps;
  logic        held;
  logic        row_completed;
  logic        held_next;
  logic [8:0]  backlog;
  logic [8:0]  backlog_up;
  logic [8:0]  backlog_down;
  logic        below;
  logic        at_most;
  logic        at_most_above;
  logic        rows_left_kept;
  logic        rows_left_grown;
  logic        room_kept;
  logic        room_grown;
  logic        grown;
  logic        ready_next;

  assign first_beat = apr_valid & apr_ready & !expect_second;
  assign second_beat = apr_valid & apr_ready & expect_second;
  assign row_wraps = row_index == batch_length;

  // row assembly
  mdet_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (beat0_clock)
  );

  mdet_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (second_beat),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge beat0_clock) begin
    beat0_data <= apr_data;
  end

  always_ff @(posedge row_clock) begin
    write_data <= {apr_data, beat0_data};
    write_address <= row_index;
  end

  // write slot
  // a complete row waits one cycle when a read takes the slot after its
  // second beat, and the next row cannot complete before it is written
  assign held_next = second_beat | (held & !write);

  // rows still to come and overwrite protection
  // the counters take a completed row one cycle late, which keeps apr_valid
  // off them, and the grown terms describe the state after that row
  assign backlog_up = backlog + 9'd1;
  assign backlog_down = backlog - 9'd1;
  assign below = backlog < {1'b0, batch_length};
  assign at_most = backlog <= {1'b0, batch_length};
  assign at_most_above = backlog <= {1'b0, batch_length} + 9'd1;
  assign rows_left_kept = row_pass <= {1'b0, batch_passes};
  assign rows_left_grown = row_wraps ? (row_pass < {1'b0, batch_passes}) : rows_left_kept;
  assign room_kept = read_issue ? at_most_above : at_most;
  assign room_grown = read_issue ? at_most : below;
  assign grown = rows_left_grown & room_grown;

  // the second beat of a row is always taken, and apr_valid only selects
  // between the rules for the next row and for the current one
  assign ready_next = busy & (expect_second ? (!second_beat | grown) : (row_completed ? grown : (rows_left_kept & room_kept)));

  always_ff @(posedge clk) begin
    if (rst) begin
      apr_ready <= 1'b0;
      expect_second <= 1'b0;
      held <= 1'b0;
      write <= 1'b0;
      write_notice <= 1'b0;
      row_completed <= 1'b0;
      row_index <= 8'd0;
      row_pass <= 3'd2;
      backlog <= 9'd0;
    end else begin
      apr_ready <= ready_next;
      expect_second <= expect_second ^ (apr_valid & apr_ready);
      held <= held_next;
      write <= held_next & !read_next;
      // a copy of write for the credit count in the pass control
      write_notice <= held_next & !read_next;
      row_completed <= second_beat;
      if (!busy) begin
        row_index <= 8'd0;
        row_pass <= 3'd2;
        backlog <= 9'd0;
      end else begin
        if (row_completed & !read_issue) begin
          backlog <= backlog_up;
        end
        if (read_issue & !row_completed) begin
          backlog <= backlog_down;
        end
        if (row_completed) begin
          row_index <= row_wraps ? 8'd0 : row_index + 8'd1;
          row_pass <= row_wraps ? row_pass + 3'd1 : row_pass;
        end
      end
    end
  end

endmodule
