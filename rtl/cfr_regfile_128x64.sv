// Two-clock 128x64 register file with enable and read-data flops beside the macro.
module cfr_regfile_128x64 (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,       // address and data come from the caller's request flops
  input  logic [63:0] write_data,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data             // valid after the second read edge
);

  // REQUEST FLOPS
  logic write_enable_q;
  logic read_enable_q;

  always_ff @(posedge write_clk) begin
    write_enable_q <= write_enable;
  end

  always_ff @(posedge read_clk) begin
    read_enable_q <= read_enable;
  end

  // MACRO
  logic [63:0] macro_data;

  fakeregfile_128x64 macro (
    .wclk      (write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // READ-DATA FLOPS
  logic read_q;

  always_ff @(posedge read_clk) begin
    read_q <= read_enable_q;
  end

  always_ff @(posedge read_clk) begin
    if (read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
