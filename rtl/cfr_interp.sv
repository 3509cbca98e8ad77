// Polyphase root-raised-cosine filter at two samples per symbol, trial or final.
module cfr_interp
  import cfr_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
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
  localparam int TOTAL_WIDTH = SAMPLE_WIDTH + TAP_WIDTH - 1 + $clog2(SPAN + 1);
  localparam int ROUND_SHIFT = TAP_WIDTH - 1;

  // The final filter keeps only the bank bit of each symbol.
  localparam int KEPT_WIDTH = FINAL ? 1 : SIDE_WIDTH;
  localparam int KEPT_BANK = FINAL ? 0 : SIDE_BANK;
  localparam int CARRY_WIDTH = FINAL ? 1 : 2 * SAMPLE_WIDTH + SIDE_WIDTH;
  localparam int CARRY_BANK = FINAL ? 0 : SIDE_BANK;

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

  // SYMBOL LINE
  logic                    line_clk;
  logic [KEPT_WIDTH-1:0]   kept_side;
  logic [SPAN-1:0][SAMPLE_WIDTH-1:0] line_i;
  logic [SPAN-1:0][SAMPLE_WIDTH-1:0] line_q;
  logic [HALF_SPAN-1:0][KEPT_WIDTH-1:0] line_side;
  logic [HALF_SPAN-1:0]    line_present;          // the symbol exists since reset

  if (FINAL) begin : g_kept_bank
    assign kept_side = cs_side[SIDE_BANK];
  end else begin : g_kept_side
    assign kept_side = cs_side;
  end

  cfr_clock_gate line_gate (
    .clk         (clk),
    .enable      (cs_valid | gate_rst),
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
    .enable      (beat0 | gate_rst),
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
  logic signed [SAMPLE_WIDTH-1:0] earlier0_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier0_q [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier1_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] earlier1_q [LANES];
  logic        [TAP_WIDTH-1:0]    lane_tap [LANES];

  assign bank = beat1 ? p_carry[CARRY_BANK] : line_side[HALF_SPAN-1][KEPT_BANK];

  logic [TAPS-1:0][TAP_WIDTH-1:0] bank_taps;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      bank_taps[tap] = bank ? taps[TAPS + tap] : taps[tap];
    end
  end

  // Lane k pairs a(m+k) with a(m-k) on tap 2k in phase 0, and a(m+1+k)
  // with a(m-k) on tap 2k+1 in phase 1. The last lane idles in phase 1.
  // Both phases are added and beat1 picks a sum, so the phase select stays
  // out of the carry chain.
  always_comb begin
    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      later_i[lane] = line_i[HALF_SPAN-1-lane];
      later_q[lane] = line_q[HALF_SPAN-1-lane];
    end
    later_i[HALF_SPAN] = cs_i;
    later_q[HALF_SPAN] = cs_q;

    earlier0_i[0] = '0;
    earlier0_q[0] = '0;
    earlier1_i[0] = line_i[HALF_SPAN];
    earlier1_q[0] = line_q[HALF_SPAN];
    for (int lane = 1; lane < HALF_SPAN; lane++) begin
      earlier0_i[lane] = line_i[HALF_SPAN-1+lane];
      earlier0_q[lane] = line_q[HALF_SPAN-1+lane];
      earlier1_i[lane] = line_i[HALF_SPAN+lane];
      earlier1_q[lane] = line_q[HALF_SPAN+lane];
    end
    earlier0_i[HALF_SPAN] = line_i[SPAN-1];
    earlier0_q[HALF_SPAN] = line_q[SPAN-1];
    earlier1_i[HALF_SPAN] = '0;
    earlier1_q[HALF_SPAN] = '0;

    for (int lane = 0; lane < HALF_SPAN; lane++) begin
      lane_tap[lane] = bank_taps[2*lane+int'(beat1)];
    end
    lane_tap[HALF_SPAN] = bank_taps[SPAN];
  end

  logic signed [PRE_WIDTH-1:0] sum0_i [LANES];
  logic signed [PRE_WIDTH-1:0] sum0_q [LANES];
  logic signed [PRE_WIDTH-1:0] sum1_i [LANES];
  logic signed [PRE_WIDTH-1:0] sum1_q [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum0_i[lane] = PRE_WIDTH'(later_i[lane]) + PRE_WIDTH'(earlier0_i[lane]);
      sum0_q[lane] = PRE_WIDTH'(later_q[lane]) + PRE_WIDTH'(earlier0_q[lane]);
      sum1_i[lane] = PRE_WIDTH'(earlier1_i[lane]);
      sum1_q[lane] = PRE_WIDTH'(earlier1_q[lane]);
      if (lane < HALF_SPAN) begin
        sum1_i[lane] = PRE_WIDTH'(later_i[lane]) + PRE_WIDTH'(earlier1_i[lane]);
        sum1_q[lane] = PRE_WIDTH'(later_q[lane]) + PRE_WIDTH'(earlier1_q[lane]);
      end
    end
  end

  logic                        p_clk;
  logic                        p_valid;
  logic                        p_phase;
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
      p_phase <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        p_sum_i[lane] <= beat1 ? sum1_i[lane] : sum0_i[lane];
        p_sum_q[lane] <= beat1 ? sum1_q[lane] : sum0_q[lane];
        p_tap[lane] <= lane_tap[lane];
      end
      p_phase <= beat1;
    end
  end

  // MULTIPLY
  // Products stay in carry-save form (sum and carry rows) until the rounding.
  // The rounding constant is added in lane 0.
  // Only the low bits of each row are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0] product_i [LANES];
  logic [2*CS_WIDTH-1:0] product_q [LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    assign product_i[lane] = product14(CS_WIDTH'($signed(p_sum_i[lane])), p_tap[lane], lane == 0);
    assign product_q[lane] = product14(CS_WIDTH'($signed(p_sum_q[lane])), p_tap[lane], lane == 0);
  end

  // Bits 0, 1, 3 and 5 of a product14 carry row are always zero: the last two full-adder levels
  // see no carry at bits 0 and 2, and the Booth rows above row 0 start at bit 2. Those bits are
  // not registered.
  localparam int KEPT_CARRY = TOTAL_WIDTH - 4;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEPT_CARRY-1:0] kept_carry(input logic [TOTAL_WIDTH-1:0] row);
    return {row[TOTAL_WIDTH-1:6], row[4], row[2]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [TOTAL_WIDTH-1:0] full_carry(input logic [KEPT_CARRY-1:0] kept);
    return {kept[KEPT_CARRY-1:2], 1'b0, kept[1], 1'b0, kept[0], 2'b00};
  endfunction

  logic                          m_clk;
  logic                          m_valid;
  logic                          m_phase;
  logic        [LANES-1:0][TOTAL_WIDTH-1:0] m_product_i;         // sum row of each lane
  logic        [LANES-1:0][TOTAL_WIDTH-1:0] m_product_q;
  logic        [LANES-1:0][KEPT_CARRY-1:0]  m_product_carry_i;   // carry row, see kept_carry
  logic        [LANES-1:0][KEPT_CARRY-1:0]  m_product_carry_q;
  logic        [CARRY_WIDTH-1:0] m_carry;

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
      m_product_carry_i <= '0;
      m_product_carry_q <= '0;
      m_phase <= 1'b0;
      m_carry <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        m_product_i[lane] <= product_i[lane][TOTAL_WIDTH-1:0];
        m_product_carry_i[lane] <= kept_carry(product_i[lane][CS_WIDTH +: TOTAL_WIDTH]);
        m_product_q[lane] <= product_q[lane][TOTAL_WIDTH-1:0];
        m_product_carry_q[lane] <= kept_carry(product_q[lane][CS_WIDTH +: TOTAL_WIDTH]);
      end
      m_phase <= p_phase;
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
    assign products_i[2*lane*TOTAL_WIDTH +: TOTAL_WIDTH] = m_product_i[lane];
    assign products_i[(2*lane+1)*TOTAL_WIDTH +: TOTAL_WIDTH] = full_carry(m_product_carry_i[lane]);
    assign products_q[2*lane*TOTAL_WIDTH +: TOTAL_WIDTH] = m_product_q[lane];
    assign products_q[(2*lane+1)*TOTAL_WIDTH +: TOTAL_WIDTH] = full_carry(m_product_carry_q[lane]);
  end

  assign tree_i = lane_tree(products_i);
  assign tree_q = lane_tree(products_q);

  logic                          t_clk;
  logic                          t_valid;
  logic                          t_phase;
  logic        [TOTAL_WIDTH-1:0] t_tree_i;         // sum row
  logic        [TOTAL_WIDTH-1:0] t_tree_q;
  logic        [TOTAL_WIDTH-1:2] t_tree_carry_i;   // carry row; its bits 1:0 are zero
  logic        [TOTAL_WIDTH-1:2] t_tree_carry_q;
  logic        [CARRY_WIDTH-1:0] t_carry;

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
      t_tree_i <= '0;
      t_tree_q <= '0;
      t_tree_carry_i <= '0;
      t_tree_carry_q <= '0;
      t_phase <= 1'b0;
      t_carry <= '0;
    end else begin
      t_tree_i <= tree_i[TOTAL_WIDTH-1:0];
      t_tree_carry_i <= tree_i[CS_WIDTH + 2 +: TOTAL_WIDTH - 2];
      t_tree_q <= tree_q[TOTAL_WIDTH-1:0];
      t_tree_carry_q <= tree_q[CS_WIDTH + 2 +: TOTAL_WIDTH - 2];
      t_phase <= m_phase;
      t_carry <= m_carry;
    end
  end

  // FULL SUM AND ROUNDING
  // Only the bits above the rounding point are kept.
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH - ROUND_SHIFT;

  /* verilator lint_off UNUSEDSIGNAL */
  cs_row_t                         total_i;
  cs_row_t                         total_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            s_clk;
  logic                            s_valid;
  logic                            s_phase;
  logic signed [ROUNDED_WIDTH-1:0] s_rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] s_rounded_q;
  logic        [CARRY_WIDTH-1:0]   s_carry;

  assign total_i = add_select(cs_row_t'(t_tree_i), cs_row_t'({t_tree_carry_i, 2'b00}), ROUND_SHIFT);
  assign total_q = add_select(cs_row_t'(t_tree_q), cs_row_t'({t_tree_carry_q, 2'b00}), ROUND_SHIFT);

  cfr_clock_gate s_gate (
    .clk         (clk),
    .enable      (t_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= t_valid;
    end
  end

  always_ff @(posedge s_clk) begin
    if (rst) begin
      s_rounded_i <= '0;
      s_rounded_q <= '0;
      s_phase <= 1'b0;
      s_carry <= '0;
    end else begin
      s_rounded_i <= total_i[TOTAL_WIDTH-1:ROUND_SHIFT];
      s_rounded_q <= total_q[TOTAL_WIDTH-1:ROUND_SHIFT];
      s_phase <= t_phase;
      s_carry <= t_carry;
    end
  end

  // SATURATE
  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic [ROUNDED_WIDTH-1:0] value);
    if (value[ROUNDED_WIDTH-1:SAMPLE_WIDTH-1] == {(ROUNDED_WIDTH-SAMPLE_WIDTH+1){value[ROUNDED_WIDTH-1]}}) begin
      return value[SAMPLE_WIDTH-1:0];
    end
    return value[ROUNDED_WIDTH-1] ? {1'b1, {(SAMPLE_WIDTH-1){1'b0}}} : {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
  endfunction

  // OUTPUT REGISTERS
  // In the final filter these are the smp_ port flops.
  logic                   y_clk;
  logic [CARRY_WIDTH-1:0] y_carry;

  cfr_clock_gate y_gate (
    .clk         (clk),
    .enable      (s_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      final_bank_valid <= 1'b0;
    end else begin
      smp_valid <= s_valid;
      final_bank_valid <= s_valid & ~s_phase;
    end
  end

  always_ff @(posedge y_clk) begin
    if (rst) begin
      smp_i <= '0;
      smp_q <= '0;
      smp_phase <= 1'b0;
      y_carry <= '0;
    end else begin
      smp_i <= saturate(s_rounded_i);
      smp_q <= saturate(s_rounded_q);
      smp_phase <= s_phase;
      y_carry <= s_carry;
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
