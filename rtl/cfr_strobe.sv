// Symbol strobe capture at the east edge and one trunk stage toward the frame store.
module cfr_strobe (
  input  logic clk,
  input  logic sym_strobe,
  output logic strobe_trunk
);

  logic strobe_capture;                     // port flop, placed at the east edge

  // These two flops take no reset, so a strobe sampled in the second cycle
  // after rst_mod_n rises still reaches the symbol source as it leaves reset.
  always_ff @(posedge clk) begin
    strobe_capture <= sym_strobe;
    strobe_trunk <= strobe_capture;
  end

endmodule
