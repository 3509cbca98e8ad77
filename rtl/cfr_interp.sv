// Polyphase root-raised-cosine filter at two samples per symbol, trial or final.
module cfr_interp
  import cfr_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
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

  // SYMBOLS
  input  logic                    cs_valid,
  input  logic [SAMPLE_WIDTH-1:0] cs_i,
  input  logic [SAMPLE_WIDTH-1:0] cs_q,
  input  logic [SIDE_WIDTH-1:0]   cs_side,

  // SAMPLES
  output logic                    smp_valid,
  output logic                    smp_phase,
  output logic [SAMPLE_WIDTH-1:0] smp_i,
  output logic [SAMPLE_WIDTH-1:0] smp_q,

  // CENTRE SYMBOL OF EACH SAMPLE
  output logic [SAMPLE_WIDTH-1:0] centre_i,
  output logic [SAMPLE_WIDTH-1:0] centre_q,
  output logic [SIDE_WIDTH-1:0]   centre_side,

  // BANK REPORT
  output logic                    final_bank_valid,
  output logic                    final_bank
);

  localparam int LANES = HALF_SPAN + 1;
  localparam int PRE_WIDTH = SAMPLE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = PRE_WIDTH + TAP_WIDTH;
  localparam int TOTAL_WIDTH = SAMPLE_WIDTH + TAP_WIDTH - 1 + $clog2(SPAN + 1);
  localparam int ROUND_SHIFT = TAP_WIDTH - 1;
  localparam int LOW_LANES = (LANES < 4) ? LANES : 4;

  // The final filter keeps only the bank bit of each symbol.
  localparam int KEPT_WIDTH = FINAL ? 1 : SIDE_WIDTH;
  localparam int KEPT_BANK = FINAL ? 0 : SIDE_BANK;
  localparam int CARRY_WIDTH = FINAL ? 1 : 2 * SAMPLE_WIDTH + SIDE_WIDTH;
  localparam int CARRY_BANK = FINAL ? 0 : SIDE_BANK;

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

  // SYMBOL LINE
  logic                    line_clk;
  logic [KEPT_WIDTH-1:0]   kept_side;
  logic [SAMPLE_WIDTH-1:0] line_i [SPAN];
  logic [SAMPLE_WIDTH-1:0] line_q [SPAN];
  logic [KEPT_WIDTH-1:0]   line_side [HALF_SPAN];
  logic [HALF_SPAN-1:0]    line_present;          // the symbol exists since reset

  if (FINAL) begin : g_kept_bank
    assign kept_side = cs_side[SIDE_BANK];
  end else begin : g_kept_side
    assign kept_side = cs_side;
  end

  cfr_clock_gate line_gate (
    .clk         (clk),
    .enable      (cs_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst) begin
      for (int position = 0; position < SPAN; position++) begin
        line_i[position] <= '0;
        line_q[position] <= '0;
      end
      for (int position = 0; position < HALF_SPAN; position++) begin
        line_side[position] <= '0;
      end
      line_present <= '0;
    end else begin
      line_i[0] <= cs_i;
      line_q[0] <= cs_q;
      line_side[0] <= kept_side;
      for (int position = 1; position < SPAN; position++) begin
        line_i[position] <= line_i[position-1];
        line_q[position] <= line_q[position-1];
      end
      for (int position = 1; position < HALF_SPAN; position++) begin
        line_side[position] <= line_side[position-1];
      end
      line_present <= {line_present[HALF_SPAN-2:0], 1'b1};
    end
  end

  // BEATS
  // Phase 0 of instant m is formed while symbol m + SPAN/2 is on the input,
  // phase 1 in the next cycle from the shifted line. Instants before the
  // first symbol after reset are skipped.
  logic beat0;
  logic beat1;

  assign beat0 = cs_valid & line_present[HALF_SPAN-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat1 <= 1'b0;
    end else begin
      beat1 <= beat0;
    end
  end

  // CENTRE SYMBOL
  logic                   carry_clk;
  logic [CARRY_WIDTH-1:0] centre_carry;
  logic [CARRY_WIDTH-1:0] p_carry;

  if (FINAL) begin : g_carry_bank
    assign centre_carry = line_side[HALF_SPAN-1];
  end else begin : g_carry_symbol
    assign centre_carry = {line_i[HALF_SPAN-1], line_q[HALF_SPAN-1], line_side[HALF_SPAN-1]};
  end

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
      p_carry <= centre_carry;
    end
  end

  // PRE-ADD AND TAP SELECT
  logic                           bank;
  logic signed [SAMPLE_WIDTH-1:0] later_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] later_q [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier_q [LANES];
  logic        [TAP_WIDTH-1:0]    lane_tap [LANES];

  assign bank = beat1 ? p_carry[CARRY_BANK] : line_side[HALF_SPAN-1][KEPT_BANK];

  // Lane k pairs a(m+k) with a(m-k) on tap 2k in phase 0, and a(m+1+k)
  // with a(m-k) on tap 2k+1 in phase 1. The last lane idles in phase 1.
  always_comb begin
    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      later_i[lane] = line_i[HALF_SPAN-1-lane];
      later_q[lane] = line_q[HALF_SPAN-1-lane];
    end
    later_i[HALF_SPAN] = beat1 ? '0 : cs_i;
    later_q[HALF_SPAN] = beat1 ? '0 : cs_q;

    earlier_i[0] = beat1 ? line_i[HALF_SPAN] : '0;
    earlier_q[0] = beat1 ? line_q[HALF_SPAN] : '0;
    for (int lane = 1; lane < HALF_SPAN; lane++) begin
      earlier_i[lane] = beat1 ? line_i[HALF_SPAN+lane] : line_i[HALF_SPAN-1+lane];
      earlier_q[lane] = beat1 ? line_q[HALF_SPAN+lane] : line_q[HALF_SPAN-1+lane];
    end
    earlier_i[HALF_SPAN] = beat1 ? '0 : line_i[SPAN-1];
    earlier_q[HALF_SPAN] = beat1 ? '0 : line_q[SPAN-1];

    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      lane_tap[lane] = taps[bank][2*lane+int'(beat1)];
    end
    lane_tap[HALF_SPAN] = taps[bank][SPAN];
  end

  logic                        p_clk;
  logic                        p_valid;
  logic                        p_phase;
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
      p_phase <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        p_sum_i[lane] <= PRE_WIDTH'(later_i[lane]) + PRE_WIDTH'(earlier_i[lane]);
        p_sum_q[lane] <= PRE_WIDTH'(later_q[lane]) + PRE_WIDTH'(earlier_q[lane]);
        p_tap[lane] <= lane_tap[lane];
      end
      p_phase <= beat1;
    end
  end

  // MULTIPLY
  logic                            m_clk;
  logic                            m_valid;
  logic                            m_phase;
  logic signed [PRODUCT_WIDTH-1:0] m_product_i [LANES];
  logic signed [PRODUCT_WIDTH-1:0] m_product_q [LANES];
  logic        [CARRY_WIDTH-1:0]   m_carry;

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
      m_phase <= 1'b0;
      m_carry <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        m_product_i[lane] <= p_sum_i[lane] * p_tap[lane];
        m_product_q[lane] <= p_sum_q[lane] * p_tap[lane];
      end
      m_phase <= p_phase;
      m_carry <= p_carry;
    end
  end

  // ADDER TREE
  logic signed [TOTAL_WIDTH-1:0] low_i;
  logic signed [TOTAL_WIDTH-1:0] low_q;
  logic signed [TOTAL_WIDTH-1:0] high_i;
  logic signed [TOTAL_WIDTH-1:0] high_q;

  // The rounding constant rides in the upper partial sum.
  always_comb begin
    low_i = '0;
    low_q = '0;
    for (int lane = 0; lane < LOW_LANES; lane++) begin
      low_i = low_i + TOTAL_WIDTH'(m_product_i[lane]);
      low_q = low_q + TOTAL_WIDTH'(m_product_q[lane]);
    end
    high_i = TOTAL_WIDTH'(1 << (ROUND_SHIFT - 1));
    high_q = TOTAL_WIDTH'(1 << (ROUND_SHIFT - 1));
    for (int lane = LOW_LANES; lane < LANES; lane++) begin
      high_i = high_i + TOTAL_WIDTH'(m_product_i[lane]);
      high_q = high_q + TOTAL_WIDTH'(m_product_q[lane]);
    end
  end

  logic                          t_clk;
  logic                          t_valid;
  logic                          t_phase;
  logic signed [TOTAL_WIDTH-1:0] t_low_i;
  logic signed [TOTAL_WIDTH-1:0] t_low_q;
  logic signed [TOTAL_WIDTH-1:0] t_high_i;
  logic signed [TOTAL_WIDTH-1:0] t_high_q;
  logic        [CARRY_WIDTH-1:0] t_carry;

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
      t_phase <= 1'b0;
      t_carry <= '0;
    end else begin
      t_low_i <= low_i;
      t_low_q <= low_q;
      t_high_i <= high_i;
      t_high_q <= high_q;
      t_phase <= m_phase;
      t_carry <= m_carry;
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

  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;

  assign total_i = t_low_i + t_high_i;
  assign total_q = t_low_q + t_high_q;

  // OUTPUT REGISTERS
  // In the final filter these are the smp_ port flops.
  logic                   y_clk;
  logic [CARRY_WIDTH-1:0] y_carry;

  cfr_clock_gate y_gate (
    .clk         (clk),
    .enable      (t_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      final_bank_valid <= 1'b0;
    end else begin
      smp_valid <= t_valid;
      final_bank_valid <= t_valid & ~t_phase;
    end
  end

  always_ff @(posedge y_clk) begin
    if (rst) begin
      smp_i <= '0;
      smp_q <= '0;
      smp_phase <= 1'b0;
      y_carry <= '0;
    end else begin
      smp_i <= saturate(ROUNDED_WIDTH'(total_i >>> ROUND_SHIFT));
      smp_q <= saturate(ROUNDED_WIDTH'(total_q >>> ROUND_SHIFT));
      smp_phase <= t_phase;
      y_carry <= t_carry;
    end
  end

  assign final_bank = y_carry[CARRY_BANK];

  if (FINAL) begin : g_no_centre
    assign centre_i = '0;
    assign centre_q = '0;
    assign centre_side = '0;
  end else begin : g_centre
    assign {centre_i, centre_q, centre_side} = y_carry;
  end

endmodule
