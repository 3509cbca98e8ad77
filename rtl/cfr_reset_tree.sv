// Synchronous reset capture at the port and two registered fan-out stages.
module cfr_reset_tree (
  input  logic clk,
  input  logic rst_port_n,
  output logic rst
);

  logic capture_n;
  logic stage_n;

  // The reset flops take no reset themselves.
  always_ff @(posedge clk) begin
    capture_n <= rst_port_n;
    stage_n <= capture_n;
    rst <= ~stage_n;
  end

endmodule
