// Fold merge stage for one 16-bit half-lane, in the one-chain form or the literal form.
module merge_stage #(
  parameter bit LITERAL = 0
) (
  input  logic             clk,
  input  logic [1:0][15:0] mean_in,
  input  logic [1:0][15:0] old_in,
  input  logic [1:0]       keep_in,
  input  logic             slot_in,
  input  logic [1:0]       step_in,
  output logic [15:0]      out
);

  // SLOT AND STEP FLOPS
  logic [1:0][15:0] mean_slot;
  logic [1:0][15:0] old_slot;
  logic [1:0]       keep;
  logic             slot;
  logic [1:0]       fold_step;

  always_ff @(posedge clk) begin
    mean_slot <= mean_in;
    old_slot <= old_in;
    keep <= keep_in;
    slot <= slot_in;
    fold_step <= step_in;
  end

  // BLEND
  logic signed [15:0] mean_value;
  logic signed [15:0] old_value;
  logic signed [18:0] blend_sum;
  logic [15:0]        blend;

  assign mean_value = mean_slot[slot];
  assign old_value = old_slot[slot];

  if (LITERAL) begin : g_literal
    logic signed [16:0] difference;
    logic signed [16:0] rounded;

    assign difference = 17'(mean_value) - 17'(old_value);
    assign rounded = (difference + $signed(17'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1}))) >>> fold_step;
    assign blend_sum = 19'(old_value) + 19'(rounded);
    assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum);
  end else begin : g_one_chain
    assign blend_sum = 19'(mean_value) + (19'(old_value) <<< fold_step) - 19'(old_value)
                       + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1});
    assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
  end

  always_ff @(posedge clk) begin
    out <= keep[slot] ? blend : old_value;
  end

endmodule
