// Two-clock 128x64 register file with request and read-data flops beside the macro.
module cfr_regfile_128x64 (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data             // valid after the second read edge
);

  // WRITE REQUEST FLOPS
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge write_clk) begin
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // READ REQUEST FLOPS
  logic       read_enable_q;
  logic [6:0] read_address_q;

  always_ff @(posedge read_clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
  end

  // MACRO
  logic [63:0] macro_data;

  fakeregfile_128x64 macro (
    .wclk      (write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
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
