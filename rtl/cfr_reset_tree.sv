// Synchronous reset capture at the port and two registered fan-out stages.
module cfr_reset_tree (
  input  logic clk,
  input  logic rst_port_n,
  output logic rst,
  output logic gate_rst  // same as rst, for the clock-gate enables only
);

  logic capture_n;
  logic stage_n;
  logic gate_stage_n;

  // The reset flops take no reset themselves.
  always_ff @(posedge clk) begin
    capture_n <= rst_port_n;
    stage_n <= capture_n;
    rst <= ~stage_n;
  end

  // CLOCK-GATE COPY
  // rst reaches every reset register through a deep buffer tree, too slow for the enables of
  // clock gates that sit near the clock root. gate_rst drives only those enables. Its register
  // holds the inverse of rst, so that synthesis cannot merge the two.
  always_ff @(posedge clk) begin
    gate_stage_n <= stage_n;
  end

  assign gate_rst = ~gate_stage_n;

endmodule
