// Fold merge and blend stages for one 16-bit half-lane, with the blend in one of three equal forms.
module blend_half #(
  parameter int FORM = 0                   // 0 carry-save per step, 1 one chain, 2 literal
) (
  input  logic [15:0] mean_in,
  input  logic [15:0] old_in,
  input  logic [1:0]  fold_step,
  output logic [15:0] blend
);

  logic signed [15:0] mean_value;
  logic signed [15:0] old_value;

  assign mean_value = mean_in;
  assign old_value = old_in;

  if (FORM == 0) begin : g_carry_save
    logic [3:1][18:0] blend_sum;

    for (genvar step = 1; step < 4; step++) begin : g_step
      logic [18:0] mean_term;
      logic [18:0] shifted_term;
      logic [18:0] inverted_term;
      logic [18:0] partial_sum;
      logic [18:0] partial_carry;

      assign mean_term = 19'(mean_value);
      assign shifted_term = (19'(old_value) << step) | 19'(1 << (step - 1));
      assign inverted_term = ~19'(old_value);

      assign partial_sum = mean_term ^ shifted_term ^ inverted_term;
      assign partial_carry = (mean_term & shifted_term) | (mean_term & inverted_term)
                             | (shifted_term & inverted_term);

      assign blend_sum[step] = partial_sum + {partial_carry[17:0], 1'b1};
    end

    always_comb begin
      case (fold_step)
        2'd0: blend = mean_value;
        2'd1: blend = blend_sum[1][16:1];
        2'd2: blend = blend_sum[2][17:2];
        default: blend = blend_sum[3][18:3];
      endcase
    end
  end else if (FORM == 1) begin : g_one_chain
    logic signed [18:0] blend_sum;

    assign blend_sum = 19'(mean_value) + (19'(old_value) <<< fold_step) - 19'(old_value)
                       + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1});
    assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
  end else begin : g_literal
    logic signed [16:0] difference;
    logic signed [17:0] rounded;
    logic signed [18:0] blend_sum;

    // The rounding add takes 18 bits, since f - c + 2^(k-1) reaches 2^16 at f = 32,767, c = -32,767.
    assign difference = 17'(mean_value) - 17'(old_value);
    assign rounded = (18'(difference) + $signed(18'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1}))) >>> fold_step;
    assign blend_sum = 19'(old_value) + 19'(rounded);
    assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum);
  end

endmodule

// A lane without a count blends c with itself and must keep c.
module blend_same #(
  parameter int FORM = 0
) (
  input  logic [15:0] old_in,
  input  logic [1:0]  fold_step,
  output logic        same
);

  logic [15:0] blend;

  blend_half #(.FORM(FORM)) u_blend (
    .mean_in   (old_in),
    .old_in    (old_in),
    .fold_step (fold_step),
    .blend     (blend)
  );

  assign same = blend == old_in;

endmodule

module merge_stage #(
  parameter int FORM = 0
) (
  input  logic             clk,
  input  logic             merge_in,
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
  logic             merge;
  logic [1:0]       fold_step;

  always_ff @(posedge clk) begin
    mean_slot <= mean_in;
    old_slot <= old_in;
    keep <= keep_in;
    slot <= slot_in;
    merge <= merge_in;
    fold_step <= step_in;
  end

  // MERGE
  logic [15:0] old_data;
  logic        blend_pending;

  always_ff @(posedge clk) begin
    blend_pending <= merge;
  end

  // BLEND
  logic [15:0] blend;

  blend_half #(.FORM(FORM)) u_blend (
    .mean_in   (out),
    .old_in    (old_data),
    .fold_step (fold_step),
    .blend     (blend)
  );

  always_ff @(posedge clk) begin
    if (merge) begin
      out <= keep[slot] ? mean_slot[slot] : old_slot[slot];
      old_data <= old_slot[slot];
    end else if (blend_pending) begin
      out <= blend;
    end
  end

endmodule
