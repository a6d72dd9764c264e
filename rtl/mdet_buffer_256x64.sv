module mdet_buffer_256x64 #(
  parameter bit LOAD_ON_WRITE = 1'b1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            read,
  input  logic [7:0]      read_address,
  input  logic            write,
  input  logic [7:0]      write_address,
  input  logic [63:0]     write_data,
  output logic [63:0]     read_data
);

  logic [63:0]     ram_data;
  logic [7:0]      address;
  logic            read_pending;
  logic            load;
  logic            register_clock;

  assign address = write ? write_address : read_address;

  fakeram_256x64 u_ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // the macro drives unknown data after a cycle without a read, so the
  // register loads once after every read, stalled or not, and then holds
  assign load = read_pending | (LOAD_ON_WRITE & write);

  mdet_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (register_clock)
  );

  always_ff @(posedge register_clock) begin
    read_data <= read_pending ? ram_data : write_data;
  end

endmodule
