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
  // clock gates that sit near the clock root. gate_rst drives only those enables. The kit buffer
  // on its input keeps synthesis from merging the two equal registers.
  BUFx2_ASAP7_75t_R gate_split (
    .A (stage_n),
    .Y (gate_stage_n)
  );

  always_ff @(posedge clk) begin
    gate_rst <= ~gate_stage_n;
  end

endmodule
