// Single-port 64x28 SRAM with request and read-data flops beside the macro.
module cfr_sram_64x28 (
  input  logic clk,
  input  logic enable,                // read or write this cycle
  input  logic write,
  input  logic [5:0] address,
  input  logic [27:0] write_data,       // held by the caller: one cycle after the request
  output logic [27:0] read_data              // valid after the second edge
);

  // REQUEST FLOPS
  logic enable_q;
  logic write_q;
  logic [5:0] address_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
  end

  // MACRO
  logic [27:0] macro_data;

  fakeram7_64x28 macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data),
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
