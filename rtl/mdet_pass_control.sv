module mdet_pass_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       stall,
  input  logic       stall_early,
  input  logic       configured_next,
  input  logic       enable_next,
  input  logic [1:0] config_layers,
  input  logic [1:0] config_modulation,
  input  logic [1:0] config_passes,
  input  logic [7:0] config_length,
  input  logic       first_beat,
  input  logic       second_beat,
  input  logic       apriori_write,
  output logic       input_ready_next,
  output logic [7:0] input_index,
  output logic       busy,
  output logic [1:0] batch_passes,
  output logic [7:0] batch_length,
  output logic       read_next,
  output logic       read_issue_west,
  output logic       read_issue_east,
  output logic [7:0] read_address_west,
  output logic [7:0] read_address_east,
  output logic       transport_valid,
  output logic [1:0] transport_layers,
  output logic [1:0] transport_modulation,
  output logic [1:0] transport_pass,
  output logic       detector_valid,
  output logic [1:0] detector_layers,
  output logic [1:0] detector_modulation,
  output logic [1:0] detector_pass,
  output logic       detector_last
);

  logic [1:0] batch_layers;
  logic [1:0] batch_modulation;
  logic [1:0] pass;
  logic [7:0] index;
  logic       final_read;
  logic       read_issue;
  logic       busy_next;
  logic [1:0] pass_next;
  logic [7:0] index_next;
  logic       busy_read;
  logic [1:0] pass_read;
  logic [7:0] index_read;
  logic       final_read_next;
  logic       busy_beat;
  logic [1:0] pass_beat;
  logic [7:0] index_beat;
  logic       last_index;
  logic       reading;
  logic       spaced;
  logic       spaced_next;
  logic       read_spaced;
  logic       accept_now;
  logic       accept_after_second;
  logic [8:0] credit;
  logic [8:0] credit_up;
  logic [8:0] credit_down;
  logic [1:0] read_pass;
  logic       read_last;
  logic       issue_valid;
  logic [1:0] issue_pass;
  logic       issue_last;
  logic       access_valid;
  logic [1:0] access_layers;
  logic [1:0] access_modulation;
  logic [1:0] access_pass;
  logic       access_last;
  logic       transport_last;

  assign last_index = index == batch_length;
  assign input_index = index;

  // read issue
  // an issue needs an unstalled cycle since the one before it, so that REs
  // stay two pipeline steps apart across a stall. Input beats never arrive
  // while reading, which keeps in_valid out of the read decision.
  assign spaced_next = (second_beat | read_issue) ? 1'b0 : (stall ? spaced : 1'b1);
  assign read_spaced = !read_issue & (spaced | !stall);
  assign reading = busy & (pass != 2'd1) & !final_read;
  assign read_next = reading & read_spaced & ((credit != 9'd0) | apriori_write) & !stall_early;

  assign credit_up = credit + 9'd1;
  assign credit_down = credit - 9'd1;

  // batch position
  // an idle block holds pass 1 and index 0, so that a first beat only sets
  // busy, and the beats of this cycle are the last select of each register
  always_comb begin
    pass_read = pass;
    index_read = index;
    final_read_next = final_read;
    busy_read = busy;
    if (read_next) begin
      index_read = last_index ? 8'd0 : index + 8'd1;
      if (last_index && (pass == batch_passes)) begin
        final_read_next = 1'b1;
      end
      if (last_index && (pass != batch_passes)) begin
        pass_read = pass + 2'd1;
      end
    end
    if (read_issue & final_read) begin
      busy_read = 1'b0;
      pass_read = 2'd1;
      final_read_next = 1'b0;
    end
  end

  assign index_beat = last_index ? 8'd0 : index + 8'd1;
  assign pass_beat = (last_index && (batch_passes != 2'd1)) ? 2'd2 : pass;
  assign busy_beat = !last_index || (batch_passes != 2'd1);
  assign busy_next = first_beat | (second_beat ? busy_beat : busy_read);
  assign pass_next = second_beat ? pass_beat : pass_read;
  assign index_next = second_beat ? index_beat : index_read;

  // input acceptance, with the beat of this cycle as the last select
  assign accept_now = !busy | (pass == 2'd1) | (read_issue & final_read);
  assign accept_after_second = !last_index | (batch_passes == 2'd1);
  assign input_ready_next = configured_next & enable_next & !stall_early & (first_beat | (second_beat ? accept_after_second : accept_now));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pass <= 2'd1;
      index <= 8'd0;
      final_read <= 1'b0;
      spaced <= 1'b1;
      credit <= 9'd0;
    end else begin
      busy <= busy_next;
      pass <= pass_next;
      index <= index_next;
      final_read <= final_read_next;
      spaced <= spaced_next;
      if (!busy) begin
        credit <= 9'd0;
      end else if (apriori_write & !read_issue) begin
        credit <= credit_up;
      end else if (read_issue & !apriori_write) begin
        credit <= credit_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_layers <= 2'd0;
      batch_modulation <= 2'd0;
      batch_passes <= 2'd1;
      batch_length <= 8'd0;
    end else if (!busy) begin
      batch_layers <= config_layers;
      batch_modulation <= config_modulation;
      batch_passes <= config_passes;
      batch_length <= config_length;
    end
  end

  // read registers, one set for each side of the block
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue <= 1'b0;
      read_issue_west <= 1'b0;
      read_issue_east <= 1'b0;
      read_address_west <= 8'd0;
      read_address_east <= 8'd0;
      read_pass <= 2'd1;
      read_last <= 1'b0;
    end else begin
      read_issue <= read_next;
      read_issue_west <= read_next;
      read_issue_east <= read_next;
      if (read_next) begin
        read_address_west <= index;
        read_address_east <= index;
        read_pass <= pass;
        read_last <= last_index;
      end
    end
  end

  // side-band of the issued RE
  assign issue_valid = read_issue | second_beat;
  assign issue_pass = read_issue ? read_pass : 2'd1;
  assign issue_last = read_issue ? read_last : last_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_layers <= 2'd0;
      access_modulation <= 2'd0;
      access_pass <= 2'd1;
      access_last <= 1'b0;
      transport_valid <= 1'b0;
      transport_layers <= 2'd0;
      transport_modulation <= 2'd0;
      transport_pass <= 2'd1;
      transport_last <= 1'b0;
      detector_valid <= 1'b0;
      detector_layers <= 2'd0;
      detector_modulation <= 2'd0;
      detector_pass <= 2'd1;
      detector_last <= 1'b0;
    end else if (!stall) begin
      access_valid <= issue_valid;
      access_layers <= batch_layers;
      access_modulation <= batch_modulation;
      access_pass <= issue_pass;
      access_last <= issue_last;
      transport_valid <= access_valid;
      transport_layers <= access_layers;
      transport_modulation <= access_modulation;
      transport_pass <= access_pass;
      transport_last <= access_last;
      detector_valid <= transport_valid;
      detector_layers <= transport_layers;
      detector_modulation <= transport_modulation;
      detector_pass <= transport_pass;
      detector_last <= transport_last;
    end
  end

endmodule
