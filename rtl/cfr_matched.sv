// Matched filter of the clip error, one projected error per symbol instant.
module cfr_matched
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    gate_rst,  // copy of rst for the clock-gate enables
  input  logic                    scan_en,

  // TAP LOAD
  input  logic                    tap_load_valid,
  input  logic                    tap_load_bank,
  input  logic [4:0]              tap_load_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             tap_load_data,  // taps use bits 13:0
  /* verilator lint_on UNUSEDSIGNAL */

  // CLIP ERRORS
  input  logic                    clip_valid,
  input  logic                    clip_phase,
  input  logic [SAMPLE_WIDTH-1:0] clip_i,
  input  logic [SAMPLE_WIDTH-1:0] clip_q,
  input  logic [SAMPLE_WIDTH-1:0] clip_centre_i,
  input  logic [SAMPLE_WIDTH-1:0] clip_centre_q,
  input  logic [SIDE_WIDTH-1:0]   clip_centre_side,

  // PROJECTED ERRORS
  output logic                    proj_valid,
  output logic [SAMPLE_WIDTH-1:0] proj_i,
  output logic [SAMPLE_WIDTH-1:0] proj_q,
  output logic [SAMPLE_WIDTH-1:0] proj_centre_i,
  output logic [SAMPLE_WIDTH-1:0] proj_centre_q,
  output logic [SIDE_WIDTH-1:0]   proj_centre_side
);

  localparam int LANES = HALF_SPAN + 1;
  localparam int PRE_WIDTH = SAMPLE_WIDTH + 1;
  localparam int TOTAL_WIDTH = SAMPLE_WIDTH + TAP_WIDTH - 1 + $clog2(2 * SPAN + 1);
  localparam int ROUND_SHIFT = TAP_WIDTH - 1;
  localparam int CENTRE_WIDTH = 2 * SAMPLE_WIDTH + SIDE_WIDTH;

  // TAP BANKS
  logic                 tap_clk;
  logic [2*TAPS-1:0][TAP_WIDTH-1:0] taps;   // bank 1 above bank 0

  cfr_clock_gate tap_gate (
    .clk         (clk),
    .enable      (tap_load_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (tap_load_valid && tap_load_bank == 1'(bank) && tap_load_index == 5'(tap)) begin
          taps[TAPS*bank + tap] <= tap_load_data[TAP_WIDTH-1:0];
        end
      end
    end
  end

  // ERROR LINE
  logic                    error_clk;
  logic [2*SPAN-1:0][SAMPLE_WIDTH-1:0] error_i;
  logic [2*SPAN-1:0][SAMPLE_WIDTH-1:0] error_q;

  cfr_clock_gate error_gate (
    .clk         (clk),
    .enable      (clip_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      for (int position = 0; position < 2 * SPAN; position++) begin
        error_i[position] <= '0;
        error_q[position] <= '0;
      end
    end else begin
      error_i[0] <= clip_i;
      error_q[0] <= clip_q;
      for (int position = 1; position < 2 * SPAN; position++) begin
        error_i[position] <= error_i[position-1];
        error_q[position] <= error_q[position-1];
      end
    end
  end

  // SYMBOL LINE
  // One entry per instant, shifted with each phase-0 error.
  logic                    instant_valid;
  logic                    symbol_clk;
  logic [HALF_SPAN-1:0][CENTRE_WIDTH-1:0] symbol_line;
  logic [HALF_SPAN-1:0]    symbol_present;        // the instant exists since reset

  assign instant_valid = clip_valid & ~clip_phase;

  cfr_clock_gate symbol_gate (
    .clk         (clk),
    .enable      (instant_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (rst) begin
      for (int position = 0; position < HALF_SPAN; position++) begin
        symbol_line[position] <= '0;
      end
      symbol_present <= '0;
    end else begin
      symbol_line[0] <= {clip_centre_i, clip_centre_q, clip_centre_side};
      for (int position = 1; position < HALF_SPAN; position++) begin
        symbol_line[position] <= symbol_line[position-1];
      end
      symbol_present <= {symbol_present[HALF_SPAN-2:0], 1'b1};
    end
  end

  // BEATS
  // z(m) is formed while e(2m + SPAN) is on the input, the outer taps in that
  // cycle and the inner taps in the next from the line shifted by one.
  // Instants before the first symbol after reset are skipped.
  logic beat0;
  logic beat1;

  assign beat0 = instant_valid & symbol_present[HALF_SPAN-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat1 <= 1'b0;
    end else begin
      beat1 <= beat0;
    end
  end

  // CENTRE SYMBOL
  logic                    carry_clk;
  logic [CENTRE_WIDTH-1:0] p_carry;

  cfr_clock_gate carry_gate (
    .clk         (clk),
    .enable      (beat0 | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (rst) begin
      p_carry <= '0;
    end else begin
      p_carry <= symbol_line[HALF_SPAN-1];
    end
  end

  // PRE-ADD AND TAP SELECT
  logic                           bank;
  logic signed [SAMPLE_WIDTH-1:0] later0_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] later0_q [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier0_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier0_q [LANES];
  logic signed [SAMPLE_WIDTH-1:0] later1_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] later1_q [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier1_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier1_q [LANES];
  logic        [TAP_WIDTH-1:0]    lane_tap [LANES];

  assign bank = beat1 ? p_carry[SIDE_BANK] : symbol_line[HALF_SPAN-1][SIDE_BANK];

  logic [TAPS-1:0][TAP_WIDTH-1:0] bank_taps;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      bank_taps[tap] = bank ? taps[TAPS + tap] : taps[tap];
    end
  end

  // In the first beat lane k pairs e(2m+j) with e(2m-j) for j = SPAN/2 + k,
  // in the second for j = k. The last lane idles in the second beat. Both
  // beats are added and beat1 picks a sum, so the beat select stays out of
  // the carry chain.
  always_comb begin
    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      later0_i[lane] = error_i[HALF_SPAN-1-lane];
      later0_q[lane] = error_q[HALF_SPAN-1-lane];
      later1_i[lane] = error_i[SPAN-lane];
      later1_q[lane] = error_q[SPAN-lane];
    end
    later0_i[HALF_SPAN] = clip_i;
    later0_q[HALF_SPAN] = clip_q;
    later1_i[HALF_SPAN] = '0;
    later1_q[HALF_SPAN] = '0;

    earlier0_i[0] = error_i[SPAN+HALF_SPAN-1];
    earlier0_q[0] = error_q[SPAN+HALF_SPAN-1];
    earlier1_i[0] = '0;
    earlier1_q[0] = '0;
    for (int lane = 1; lane < HALF_SPAN; lane++) begin
      earlier0_i[lane] = error_i[SPAN+HALF_SPAN-1+lane];
      earlier0_q[lane] = error_q[SPAN+HALF_SPAN-1+lane];
      earlier1_i[lane] = error_i[SPAN+lane];
      earlier1_q[lane] = error_q[SPAN+lane];
    end
    earlier0_i[HALF_SPAN] = error_i[2*SPAN-1];
    earlier0_q[HALF_SPAN] = error_q[2*SPAN-1];
    earlier1_i[HALF_SPAN] = '0;
    earlier1_q[HALF_SPAN] = '0;

    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      lane_tap[lane] = beat1 ? bank_taps[lane] : bank_taps[HALF_SPAN+lane];
    end
    lane_tap[HALF_SPAN] = bank_taps[SPAN];
  end

  logic signed [PRE_WIDTH-1:0] sum0_i [LANES];
  logic signed [PRE_WIDTH-1:0] sum0_q [LANES];
  logic signed [PRE_WIDTH-1:0] sum1_i [LANES];
  logic signed [PRE_WIDTH-1:0] sum1_q [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum0_i[lane] = PRE_WIDTH'(later0_i[lane]) + PRE_WIDTH'(earlier0_i[lane]);
      sum0_q[lane] = PRE_WIDTH'(later0_q[lane]) + PRE_WIDTH'(earlier0_q[lane]);
      sum1_i[lane] = PRE_WIDTH'(later1_i[lane]) + PRE_WIDTH'(earlier1_i[lane]);
      sum1_q[lane] = PRE_WIDTH'(later1_q[lane]) + PRE_WIDTH'(earlier1_q[lane]);
    end
  end

  logic                        p_clk;
  logic                        p_valid;
  logic                        p_group;
  logic [LANES-1:0][PRE_WIDTH-1:0] p_sum_i;
  logic [LANES-1:0][PRE_WIDTH-1:0] p_sum_q;
  logic [LANES-1:0][TAP_WIDTH-1:0] p_tap;

  cfr_clock_gate p_gate (
    .clk         (clk),
    .enable      (beat0 | beat1 | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= beat0 | beat1;
    end
  end

  always_ff @(posedge p_clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        p_sum_i[lane] <= '0;
        p_sum_q[lane] <= '0;
        p_tap[lane] <= '0;
      end
      p_group <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        p_sum_i[lane] <= beat1 ? sum1_i[lane] : sum0_i[lane];
        p_sum_q[lane] <= beat1 ? sum1_q[lane] : sum0_q[lane];
        p_tap[lane] <= lane_tap[lane];
      end
      p_group <= beat1;
    end
  end

  // MULTIPLY
  // Products stay in carry-save form (sum and carry rows) until the rounding.
  // The rounding constant is added once, in lane 0 of the outer taps.
  // Only the low bits of each row are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0] product_i [LANES];
  logic [2*CS_WIDTH-1:0] product_q [LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    assign product_i[lane] = product14(CS_WIDTH'($signed(p_sum_i[lane])), p_tap[lane], lane == 0 && !p_group);
    assign product_q[lane] = product14(CS_WIDTH'($signed(p_sum_q[lane])), p_tap[lane], lane == 0 && !p_group);
  end

  logic                          m_clk;
  logic                          m_valid;
  logic                          m_group;
  logic        [2*LANES-1:0][TOTAL_WIDTH-1:0] m_product_i;   // rows 2k and 2k+1 of lane k
  logic        [2*LANES-1:0][TOTAL_WIDTH-1:0] m_product_q;
  logic [CENTRE_WIDTH-1:0]       m_carry;

  cfr_clock_gate m_gate (
    .clk         (clk),
    .enable      (p_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= p_valid;
    end
  end

  always_ff @(posedge m_clk) begin
    if (rst) begin
      m_product_i <= '0;
      m_product_q <= '0;
      m_group <= 1'b0;
      m_carry <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        m_product_i[2*lane] <= product_i[lane][TOTAL_WIDTH-1:0];
        m_product_i[2*lane+1] <= product_i[lane][CS_WIDTH +: TOTAL_WIDTH];
        m_product_q[2*lane] <= product_q[lane][TOTAL_WIDTH-1:0];
        m_product_q[2*lane+1] <= product_q[lane][CS_WIDTH +: TOTAL_WIDTH];
      end
      m_group <= p_group;
      m_carry <= p_carry;
    end
  end

  // ADDER TREE
  // Lanes are merged in pairs, two full-adder levels per step.
  function automatic logic [2*CS_WIDTH-1:0] lane_tree(input logic [2*LANES*TOTAL_WIDTH-1:0] products);
    cs_row_t tree [LANES][2];
    for (int lane = 0; lane < LANES; lane++) begin
      tree[lane][0] = cs_row_t'(products[2*lane*TOTAL_WIDTH +: TOTAL_WIDTH]);
      tree[lane][1] = cs_row_t'(products[(2*lane+1)*TOTAL_WIDTH +: TOTAL_WIDTH]);
    end
    for (int level = 0; level < $clog2(LANES); level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane % (2 << level) == 0 && lane + (1 << level) < LANES) begin
          {tree[lane][1], tree[lane][0]} = compress(tree[lane][0], tree[lane][1], tree[lane+(1<<level)][0], tree[lane+(1<<level)][1]);
        end
      end
    end
    return {tree[0][1], tree[0][0]};
  endfunction

  // Only the low bits of each row are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0] tree_i;
  logic [2*CS_WIDTH-1:0] tree_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2*LANES*TOTAL_WIDTH-1:0] products_i;
  logic [2*LANES*TOTAL_WIDTH-1:0] products_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rows
    for (genvar row = 0; row < 2; row++) begin : g_row
      assign products_i[(2*lane+row)*TOTAL_WIDTH +: TOTAL_WIDTH] = m_product_i[2*lane+row];
      assign products_q[(2*lane+row)*TOTAL_WIDTH +: TOTAL_WIDTH] = m_product_q[2*lane+row];
    end
  end

  assign tree_i = lane_tree(products_i);
  assign tree_q = lane_tree(products_q);

  logic                          t_clk;
  logic                          t_valid;
  logic                          t_group;
  logic        [1:0][TOTAL_WIDTH-1:0] t_tree_i;
  logic        [1:0][TOTAL_WIDTH-1:0] t_tree_q;
  logic [CENTRE_WIDTH-1:0]       t_carry;

  cfr_clock_gate t_gate (
    .clk         (clk),
    .enable      (m_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= m_valid;
    end
  end

  always_ff @(posedge t_clk) begin
    if (rst) begin
      for (int row = 0; row < 2; row++) begin
        t_tree_i[row] <= '0;
        t_tree_q[row] <= '0;
      end
      t_group <= 1'b0;
      t_carry <= '0;
    end else begin
      t_tree_i[0] <= tree_i[TOTAL_WIDTH-1:0];
      t_tree_i[1] <= tree_i[CS_WIDTH +: TOTAL_WIDTH];
      t_tree_q[0] <= tree_q[TOTAL_WIDTH-1:0];
      t_tree_q[1] <= tree_q[CS_WIDTH +: TOTAL_WIDTH];
      t_group <= m_group;
      t_carry <= m_carry;
    end
  end

  // OUTER SUM
  logic                          outer_enable;
  logic                          outer_clk;
  logic        [1:0][TOTAL_WIDTH-1:0] outer_i;
  logic        [1:0][TOTAL_WIDTH-1:0] outer_q;

  assign outer_enable = t_valid & ~t_group;

  cfr_clock_gate outer_gate (
    .clk         (clk),
    .enable      (outer_enable | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    if (rst) begin
      for (int row = 0; row < 2; row++) begin
        outer_i[row] <= '0;
        outer_q[row] <= '0;
      end
    end else begin
      for (int row = 0; row < 2; row++) begin
        outer_i[row] <= t_tree_i[row];
        outer_q[row] <= t_tree_q[row];
      end
    end
  end

  // FULL SUM
  // The carry chain is split at bit SPLIT: the low half is added here and its
  // carry goes with the upper rows into the rounding stage.
  localparam int SPLIT = 16;
  localparam int UPPER_WIDTH = TOTAL_WIDTH - SPLIT;
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH - ROUND_SHIFT;

  // Only the low bits of each row are kept, and the low sum from the rounding point up.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0]          full_i;
  logic [2*CS_WIDTH-1:0]          full_q;
  logic [SPLIT:0]                 low_i;
  logic [SPLIT:0]                 low_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                           total_enable;
  logic                           total_clk;
  logic                           total_valid;
  logic [1:0][UPPER_WIDTH-1:0] total_i;
  logic [1:0][UPPER_WIDTH-1:0] total_q;
  logic [SPLIT-ROUND_SHIFT:0]     total_low_i;
  logic [SPLIT-ROUND_SHIFT:0]     total_low_q;
  logic [CENTRE_WIDTH-1:0]        total_carry;

  assign full_i = compress(cs_row_t'(outer_i[0]), cs_row_t'(outer_i[1]), cs_row_t'(t_tree_i[0]), cs_row_t'(t_tree_i[1]));
  assign full_q = compress(cs_row_t'(outer_q[0]), cs_row_t'(outer_q[1]), cs_row_t'(t_tree_q[0]), cs_row_t'(t_tree_q[1]));
  assign low_i = {1'b0, full_i[SPLIT-1:0]} + {1'b0, full_i[CS_WIDTH +: SPLIT]};
  assign low_q = {1'b0, full_q[SPLIT-1:0]} + {1'b0, full_q[CS_WIDTH +: SPLIT]};
  assign total_enable = t_valid & t_group;

  cfr_clock_gate total_gate (
    .clk         (clk),
    .enable      (total_enable | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= total_enable;
    end
  end

  always_ff @(posedge total_clk) begin
    if (rst) begin
      for (int row = 0; row < 2; row++) begin
        total_i[row] <= '0;
        total_q[row] <= '0;
      end
      total_low_i <= '0;
      total_low_q <= '0;
      total_carry <= '0;
    end else begin
      total_i[0] <= full_i[SPLIT +: UPPER_WIDTH];
      total_i[1] <= full_i[CS_WIDTH + SPLIT +: UPPER_WIDTH];
      total_q[0] <= full_q[SPLIT +: UPPER_WIDTH];
      total_q[1] <= full_q[CS_WIDTH + SPLIT +: UPPER_WIDTH];
      total_low_i <= low_i[SPLIT:ROUND_SHIFT];
      total_low_q <= low_q[SPLIT:ROUND_SHIFT];
      total_carry <= t_carry;
    end
  end

  // ROUNDING SUM
  // Only the bits from the rounding point up are kept.
  logic [UPPER_WIDTH-1:0]    upper_i;
  logic [UPPER_WIDTH-1:0]    upper_q;
  logic                      r_clk;
  logic                      r_valid;
  logic [ROUNDED_WIDTH-1:0]  r_rounded_i;
  logic [ROUNDED_WIDTH-1:0]  r_rounded_q;
  logic [CENTRE_WIDTH-1:0]   r_carry;

  assign upper_i = total_i[0] + total_i[1] + UPPER_WIDTH'(total_low_i[SPLIT-ROUND_SHIFT]);
  assign upper_q = total_q[0] + total_q[1] + UPPER_WIDTH'(total_low_q[SPLIT-ROUND_SHIFT]);

  cfr_clock_gate r_gate (
    .clk         (clk),
    .enable      (total_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= total_valid;
    end
  end

  always_ff @(posedge r_clk) begin
    if (rst) begin
      r_rounded_i <= '0;
      r_rounded_q <= '0;
      r_carry <= '0;
    end else begin
      r_rounded_i <= {upper_i, total_low_i[SPLIT-ROUND_SHIFT-1:0]};
      r_rounded_q <= {upper_q, total_low_q[SPLIT-ROUND_SHIFT-1:0]};
      r_carry <= total_carry;
    end
  end

  // SATURATE
  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic [ROUNDED_WIDTH-1:0] value);
    if (value[ROUNDED_WIDTH-1:SAMPLE_WIDTH-1] == {(ROUNDED_WIDTH-SAMPLE_WIDTH+1){value[ROUNDED_WIDTH-1]}}) begin
      return value[SAMPLE_WIDTH-1:0];
    end
    return value[ROUNDED_WIDTH-1] ? {1'b1, {(SAMPLE_WIDTH-1){1'b0}}} : {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
  endfunction

  logic                    z_clk;
  logic [CENTRE_WIDTH-1:0] z_carry;

  cfr_clock_gate z_gate (
    .clk         (clk),
    .enable      (r_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (z_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      proj_valid <= 1'b0;
    end else begin
      proj_valid <= r_valid;
    end
  end

  always_ff @(posedge z_clk) begin
    if (rst) begin
      proj_i <= '0;
      proj_q <= '0;
      z_carry <= '0;
    end else begin
      proj_i <= saturate(r_rounded_i);
      proj_q <= saturate(r_rounded_q);
      z_carry <= r_carry;
    end
  end

  assign {proj_centre_i, proj_centre_q, proj_centre_side} = z_carry;

endmodule
