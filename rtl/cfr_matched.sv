// Matched filter of the clip error, one projected error per symbol instant.
module cfr_matched
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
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
  localparam int PRODUCT_WIDTH = PRE_WIDTH + TAP_WIDTH;
  localparam int TOTAL_WIDTH = SAMPLE_WIDTH + TAP_WIDTH - 1 + $clog2(2 * SPAN + 1);
  localparam int ROUND_SHIFT = TAP_WIDTH - 1;
  localparam int LOW_LANES = (LANES < 4) ? LANES : 4;
  localparam int CENTRE_WIDTH = 2 * SAMPLE_WIDTH + SIDE_WIDTH;

  // TAP BANKS
  logic                 tap_clk;
  logic [TAP_WIDTH-1:0] taps [2][TAPS];

  cfr_clock_gate tap_gate (
    .clk         (clk),
    .enable      (tap_load_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (tap_load_valid && tap_load_bank == 1'(bank) && tap_load_index == 5'(tap)) begin
          taps[bank][tap] <= tap_load_data[TAP_WIDTH-1:0];
        end
      end
    end
  end

  // ERROR LINE
  logic                    error_clk;
  logic [SAMPLE_WIDTH-1:0] error_i [2*SPAN];
  logic [SAMPLE_WIDTH-1:0] error_q [2*SPAN];

  cfr_clock_gate error_gate (
    .clk         (clk),
    .enable      (clip_valid | rst),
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
  logic [CENTRE_WIDTH-1:0] symbol_line [HALF_SPAN];
  logic [HALF_SPAN-1:0]    symbol_present;        // the instant exists since reset

  assign instant_valid = clip_valid & ~clip_phase;

  cfr_clock_gate symbol_gate (
    .clk         (clk),
    .enable      (instant_valid | rst),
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
    .enable      (beat0 | rst),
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
  logic signed [SAMPLE_WIDTH-1:0] later_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] later_q [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier_q [LANES];
  logic        [TAP_WIDTH-1:0]    lane_tap [LANES];

  assign bank = beat1 ? p_carry[SIDE_BANK] : symbol_line[HALF_SPAN-1][SIDE_BANK];

  // In the first beat lane k pairs e(2m+j) with e(2m-j) for j = SPAN/2 + k,
  // in the second for j = k. The last lane idles in the second beat.
  always_comb begin
    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      later_i[lane] = beat1 ? error_i[SPAN-lane] : error_i[HALF_SPAN-1-lane];
      later_q[lane] = beat1 ? error_q[SPAN-lane] : error_q[HALF_SPAN-1-lane];
    end
    later_i[HALF_SPAN] = beat1 ? '0 : clip_i;
    later_q[HALF_SPAN] = beat1 ? '0 : clip_q;

    earlier_i[0] = beat1 ? '0 : error_i[SPAN+HALF_SPAN-1];
    earlier_q[0] = beat1 ? '0 : error_q[SPAN+HALF_SPAN-1];
    for (int lane = 1; lane < HALF_SPAN; lane++) begin
      earlier_i[lane] = beat1 ? error_i[SPAN+lane] : error_i[SPAN+HALF_SPAN-1+lane];
      earlier_q[lane] = beat1 ? error_q[SPAN+lane] : error_q[SPAN+HALF_SPAN-1+lane];
    end
    earlier_i[HALF_SPAN] = beat1 ? '0 : error_i[2*SPAN-1];
    earlier_q[HALF_SPAN] = beat1 ? '0 : error_q[2*SPAN-1];

    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      lane_tap[lane] = beat1 ? taps[bank][lane] : taps[bank][HALF_SPAN+lane];
    end
    lane_tap[HALF_SPAN] = taps[bank][SPAN];
  end

  logic                        p_clk;
  logic                        p_valid;
  logic                        p_group;
  logic signed [PRE_WIDTH-1:0] p_sum_i [LANES];
  logic signed [PRE_WIDTH-1:0] p_sum_q [LANES];
  logic signed [TAP_WIDTH-1:0] p_tap [LANES];

  cfr_clock_gate p_gate (
    .clk         (clk),
    .enable      (beat0 | beat1 | rst),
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
        p_sum_i[lane] <= PRE_WIDTH'(later_i[lane]) + PRE_WIDTH'(earlier_i[lane]);
        p_sum_q[lane] <= PRE_WIDTH'(later_q[lane]) + PRE_WIDTH'(earlier_q[lane]);
        p_tap[lane] <= lane_tap[lane];
      end
      p_group <= beat1;
    end
  end

  // MULTIPLY
  logic                            m_clk;
  logic                            m_valid;
  logic                            m_group;
  logic signed [PRODUCT_WIDTH-1:0] m_product_i [LANES];
  logic signed [PRODUCT_WIDTH-1:0] m_product_q [LANES];
  logic        [CENTRE_WIDTH-1:0]  m_carry;

  cfr_clock_gate m_gate (
    .clk         (clk),
    .enable      (p_valid | rst),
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
      for (int lane = 0; lane < LANES; lane++) begin
        m_product_i[lane] <= '0;
        m_product_q[lane] <= '0;
      end
      m_group <= 1'b0;
      m_carry <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        m_product_i[lane] <= p_sum_i[lane] * p_tap[lane];
        m_product_q[lane] <= p_sum_q[lane] * p_tap[lane];
      end
      m_group <= p_group;
      m_carry <= p_carry;
    end
  end

  // ADDER TREE
  logic signed [TOTAL_WIDTH-1:0] low_i;
  logic signed [TOTAL_WIDTH-1:0] low_q;
  logic signed [TOTAL_WIDTH-1:0] high_i;
  logic signed [TOTAL_WIDTH-1:0] high_q;

  // The rounding constant is added once, with the outer taps.
  always_comb begin
    low_i = '0;
    low_q = '0;
    for (int lane = 0; lane < LOW_LANES; lane++) begin
      low_i = low_i + TOTAL_WIDTH'(m_product_i[lane]);
      low_q = low_q + TOTAL_WIDTH'(m_product_q[lane]);
    end
    high_i = m_group ? '0 : TOTAL_WIDTH'(1 << (ROUND_SHIFT - 1));
    high_q = m_group ? '0 : TOTAL_WIDTH'(1 << (ROUND_SHIFT - 1));
    for (int lane = LOW_LANES; lane < LANES; lane++) begin
      high_i = high_i + TOTAL_WIDTH'(m_product_i[lane]);
      high_q = high_q + TOTAL_WIDTH'(m_product_q[lane]);
    end
  end

  logic                          t_clk;
  logic                          t_valid;
  logic                          t_group;
  logic signed [TOTAL_WIDTH-1:0] t_low_i;
  logic signed [TOTAL_WIDTH-1:0] t_low_q;
  logic signed [TOTAL_WIDTH-1:0] t_high_i;
  logic signed [TOTAL_WIDTH-1:0] t_high_q;
  logic [CENTRE_WIDTH-1:0]       t_carry;

  cfr_clock_gate t_gate (
    .clk         (clk),
    .enable      (m_valid | rst),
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
      t_low_i <= '0;
      t_low_q <= '0;
      t_high_i <= '0;
      t_high_q <= '0;
      t_group <= 1'b0;
      t_carry <= '0;
    end else begin
      t_low_i <= low_i;
      t_low_q <= low_q;
      t_high_i <= high_i;
      t_high_q <= high_q;
      t_group <= m_group;
      t_carry <= m_carry;
    end
  end

  // OUTER SUM
  logic                          outer_enable;
  logic                          outer_clk;
  logic signed [TOTAL_WIDTH-1:0] outer_i;
  logic signed [TOTAL_WIDTH-1:0] outer_q;

  assign outer_enable = t_valid & ~t_group;

  cfr_clock_gate outer_gate (
    .clk         (clk),
    .enable      (outer_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    if (rst) begin
      outer_i <= '0;
      outer_q <= '0;
    end else begin
      outer_i <= t_low_i + t_high_i;
      outer_q <= t_low_q + t_high_q;
    end
  end

  // FULL SUM
  logic                          total_enable;
  logic                          total_clk;
  logic                          total_valid;
  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;
  logic [CENTRE_WIDTH-1:0]       total_carry;

  assign total_enable = t_valid & t_group;

  cfr_clock_gate total_gate (
    .clk         (clk),
    .enable      (total_enable | rst),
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
      total_i <= '0;
      total_q <= '0;
      total_carry <= '0;
    end else begin
      total_i <= outer_i + t_low_i + t_high_i;
      total_q <= outer_q + t_low_q + t_high_q;
      total_carry <= t_carry;
    end
  end

  // ROUND AND SATURATE
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH - ROUND_SHIFT;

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
    .enable      (total_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (z_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      proj_valid <= 1'b0;
    end else begin
      proj_valid <= total_valid;
    end
  end

  always_ff @(posedge z_clk) begin
    if (rst) begin
      proj_i <= '0;
      proj_q <= '0;
      z_carry <= '0;
    end else begin
      proj_i <= saturate(ROUNDED_WIDTH'(total_i >>> ROUND_SHIFT));
      proj_q <= saturate(ROUNDED_WIDTH'(total_q >>> ROUND_SHIFT));
      z_carry <= total_carry;
    end
  end

  assign {proj_centre_i, proj_centre_q, proj_centre_side} = z_carry;

endmodule
