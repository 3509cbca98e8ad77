// Block boundaries from the block flag and the label count.
module cfr_block_timer
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic gate_rst,  // copy of rst for the clock-gate enables
  input  logic scan_en,

  // SYMBOLS
  input  logic sym_valid,
  input  logic sym_fill,
  input  logic sym_flag,

  output logic block_start                  // boundary bit of the symbol taken in the previous cycle
);

  // CLOCK GATE
  logic gated_clk;

  cfr_clock_gate clock_gate (
    .clk         (clk),
    .enable      (sym_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LABEL COUNT
  logic label;
  logic first;                              // no label taken since reset
  logic [COUNT_WIDTH-1:0] count;            // labels since the last boundary, boundary included
  logic boundary;

  assign label = sym_valid & ~sym_fill;
  assign boundary = label & (first | sym_flag | (count == COUNT_WIDTH'(BLOCK_SYMBOLS)));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first <= 1'b1;
      count <= '0;
      block_start <= 1'b0;
    end else begin
      block_start <= boundary;
      if (label) begin
        first <= 1'b0;
        count <= boundary ? COUNT_WIDTH'(1) : count + COUNT_WIDTH'(1);
      end
    end
  end

endmodule
