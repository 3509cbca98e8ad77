// Single-port 256x128 SRAM with request and read-data flops beside the macro.
module cfr_sram_256x128 (
  input  logic clk,
  input  logic enable,                // read or write this cycle
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] write_data_held,       // write_data one cycle later
  output logic [127:0] read_data              // valid after the second edge
);

  // REQUEST FLOPS
  logic enable_q;
  logic write_q;
  logic [7:0] address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  assign write_data_held = write_data_q;

  // MACRO
  logic [127:0] macro_data;

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // READ-DATA FLOPS
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= enable_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
