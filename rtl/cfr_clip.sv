// Clip error of each trial sample against the threshold of its centre symbol's bank.
module cfr_clip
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
  input  logic [15:0]             tap_load_data,

  // TRIAL SAMPLES
  input  logic                    trial_valid,
  input  logic                    trial_phase,
  input  logic [SAMPLE_WIDTH-1:0] trial_i,
  input  logic [SAMPLE_WIDTH-1:0] trial_q,
  input  logic [SAMPLE_WIDTH-1:0] trial_centre_i,
  input  logic [SAMPLE_WIDTH-1:0] trial_centre_q,
  input  logic [SIDE_WIDTH-1:0]   trial_centre_side,

  // CLIP ERRORS
  output logic                    clip_valid,
  output logic                    clip_phase,
  output logic [SAMPLE_WIDTH-1:0] clip_i,
  output logic [SAMPLE_WIDTH-1:0] clip_q,
  output logic [SAMPLE_WIDTH-1:0] clip_centre_i,
  output logic [SAMPLE_WIDTH-1:0] clip_centre_q,
  output logic [SIDE_WIDTH-1:0]   clip_centre_side
);

  localparam int THRESHOLD_INDEX = 16;
  localparam int MAGNITUDE_WIDTH = 16;      // max + 3/8 min stays below 2^16
  localparam int RECIPROCAL_WIDTH = 17;
  localparam int PRODUCT_WIDTH = MAGNITUDE_WIDTH + RECIPROCAL_WIDTH;
  localparam int GAIN_WIDTH = 15;
  localparam int ERROR_WIDTH = 2 * SAMPLE_WIDTH;

  // Everything a sample takes along: phase, the sample and its centre symbol.
  localparam int CENTRE_WIDTH = 2 * SAMPLE_WIDTH + SIDE_WIDTH;
  localparam int PASS_WIDTH = 1 + 2 * SAMPLE_WIDTH + CENTRE_WIDTH;
  localparam int PASS_BANK = SIDE_BANK;

  // THRESHOLD BANKS
  logic                       tap_clk;
  logic [1:0][MAGNITUDE_WIDTH-1:0] threshold;

  cfr_clock_gate tap_gate (
    .clk         (clk),
    .enable      (tap_load_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (tap_load_valid && tap_load_bank == 1'(bank) && tap_load_index == 5'(THRESHOLD_INDEX)) begin
        threshold[bank] <= tap_load_data;
      end
    end
  end

  // RECIPROCAL TABLE
  function automatic logic [128*RECIPROCAL_WIDTH-1:0] reciprocal_table();
    for (int index = 0; index < 128; index++) begin
      reciprocal_table[index*RECIPROCAL_WIDTH +: RECIPROCAL_WIDTH] = RECIPROCAL_WIDTH'((1 << 23) / (128 + index));
    end
  endfunction

  localparam logic [128*RECIPROCAL_WIDTH-1:0] RECIPROCAL = reciprocal_table();

  // STAGE VALIDS AND CLOCKS
  logic [9:1] valid;
  logic [9:1] stage_enable;
  logic [9:1] stage_clk;

  assign stage_enable = {valid[8:1], trial_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= stage_enable;
    end
  end

  for (genvar stage = 1; stage <= 9; stage++) begin : g_stage_gate
    cfr_clock_gate gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | gate_rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign clip_valid = valid[9];

  // PASS-ALONG REGISTERS
  logic [PASS_WIDTH-1:0] trial_pass;
  logic [PASS_WIDTH-1:0] s1_pass;
  logic [PASS_WIDTH-1:0] s2_pass;
  logic [PASS_WIDTH-1:0] s3_pass;
  logic [PASS_WIDTH-1:0] s4_pass;
  logic [PASS_WIDTH-1:0] s5_pass;
  logic [PASS_WIDTH-1:0] s6_pass;
  logic [PASS_WIDTH-1:0] s7_pass;
  logic [PASS_WIDTH-1:0] s8_pass;

  assign trial_pass = {trial_phase, trial_i, trial_q, trial_centre_i, trial_centre_q, trial_centre_side};

  // 1: ABSOLUTE VALUES
  logic [MAGNITUDE_WIDTH-1:1] s1_abs_i;
  logic [MAGNITUDE_WIDTH-1:1] s1_abs_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MAGNITUDE_WIDTH-1:0] trial_abs_i;
  logic [MAGNITUDE_WIDTH-1:0] trial_abs_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MAGNITUDE_WIDTH-1:0] s1_magnitude_i;
  logic [MAGNITUDE_WIDTH-1:0] s1_magnitude_q;

  // Bit 0 of a magnitude equals bit 0 of the sample, which s1_pass already holds, so it is not
  // registered twice.
  assign trial_abs_i = trial_i[SAMPLE_WIDTH-1] ? -trial_i : trial_i;
  assign trial_abs_q = trial_q[SAMPLE_WIDTH-1] ? -trial_q : trial_q;
  assign s1_magnitude_i = {s1_abs_i, s1_pass[CENTRE_WIDTH + SAMPLE_WIDTH]};
  assign s1_magnitude_q = {s1_abs_q, s1_pass[CENTRE_WIDTH]};

  always_ff @(posedge stage_clk[1]) begin
    if (rst) begin
      s1_abs_i <= '0;
      s1_abs_q <= '0;
      s1_pass <= '0;
    end else begin
      s1_abs_i <= trial_abs_i[MAGNITUDE_WIDTH-1:1];
      s1_abs_q <= trial_abs_q[MAGNITUDE_WIDTH-1:1];
      s1_pass <= trial_pass;
    end
  end

  // 2: MAGNITUDE
  // Both orderings are summed while the comparison settles, and stage 3 picks one.
  logic                       s2_i_larger;
  logic [MAGNITUDE_WIDTH-1:0] s2_i_major;
  logic [MAGNITUDE_WIDTH-1:0] s2_q_major;

  always_ff @(posedge stage_clk[2]) begin
    if (rst) begin
      s2_i_larger <= 1'b0;
      s2_i_major <= '0;
      s2_q_major <= '0;
      s2_pass <= '0;
    end else begin
      s2_i_larger <= s1_magnitude_i >= s1_magnitude_q;
      s2_i_major <= s1_magnitude_i + (s1_magnitude_q >> 2) + (s1_magnitude_q >> 3);
      s2_q_major <= s1_magnitude_q + (s1_magnitude_i >> 2) + (s1_magnitude_i >> 3);
      s2_pass <= s1_pass;
    end
  end

  // 3: THRESHOLD AND NORMALIZE
  logic [MAGNITUDE_WIDTH-1:0] s2_magnitude;
  logic [MAGNITUDE_WIDTH-1:0] s2_threshold;
  logic [MAGNITUDE_WIDTH-1:0] normalized;
  logic [3:0]                 leading_zeros;
  logic                       s3_over;
  logic [3:0]                 s3_leading;
  logic [6:0]                 s3_index;

  assign s2_magnitude = s2_i_larger ? s2_i_major : s2_q_major;
  assign s2_threshold = threshold[s2_pass[PASS_BANK]];

  always_comb begin
    normalized = s2_magnitude;
    leading_zeros = '0;
    if (normalized[15:8] == '0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[15:12] == '0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[15:14] == '0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (normalized[15] == 1'b0) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    if (rst) begin
      s3_over <= 1'b0;
      s3_leading <= '0;
      s3_index <= '0;
      s3_pass <= '0;
    end else begin
      s3_over <= s2_magnitude > s2_threshold;
      s3_leading <= ~leading_zeros;
      s3_index <= normalized[14:8];
      s3_pass <= s2_pass;
    end
  end

  // 4: RECIPROCAL
  logic [RECIPROCAL_WIDTH-1:0] s4_reciprocal;
  logic [MAGNITUDE_WIDTH-1:0]  s4_threshold;
  logic                        s4_over;
  logic [3:0]                  s4_leading;

  always_ff @(posedge stage_clk[4]) begin
    if (rst) begin
      s4_reciprocal <= '0;
      s4_threshold <= '0;
      s4_over <= 1'b0;
      s4_leading <= '0;
      s4_pass <= '0;
    end else begin
      s4_reciprocal <= RECIPROCAL[s3_index*RECIPROCAL_WIDTH +: RECIPROCAL_WIDTH];
      s4_threshold <= threshold[s3_pass[PASS_BANK]];
      s4_over <= s3_over;
      s4_leading <= s3_leading;
      s4_pass <= s3_pass;
    end
  end

  // 5: THRESHOLD TIMES RECIPROCAL, CARRY-SAVE
  // The Booth rows take bits 15:0 of the reciprocal as a signed number, and
  // the extra row puts back 2^16 T when bit 15 or bit 16 is set (never both).
  // Only the low bits of each row are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0]    threshold_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][PRODUCT_WIDTH-1:0] s5_product;
  logic                     s5_over;
  logic [3:0]               s5_leading;

  assign threshold_product = product16(CS_WIDTH'(s4_threshold), s4_reciprocal[15:0],
                                       (s4_reciprocal[16] | s4_reciprocal[15]) ? CS_WIDTH'(s4_threshold) << 16 : '0, 1'b0);

  always_ff @(posedge stage_clk[5]) begin
    if (rst) begin
      s5_product[0] <= '0;
      s5_product[1] <= '0;
      s5_over <= 1'b0;
      s5_leading <= '0;
      s5_pass <= '0;
    end else begin
      s5_product[0] <= threshold_product[PRODUCT_WIDTH-1:0];
      s5_product[1] <= threshold_product[CS_WIDTH +: PRODUCT_WIDTH];
      s5_over <= s4_over;
      s5_leading <= s4_leading;
      s5_pass <= s4_pass;
    end
  end

  // 6: THRESHOLD TIMES RECIPROCAL
  logic [PRODUCT_WIDTH-1:0] s6_product;
  logic                     s6_over;
  logic [3:0]               s6_leading;

  always_ff @(posedge stage_clk[6]) begin
    if (rst) begin
      s6_product <= '0;
      s6_over <= 1'b0;
      s6_leading <= '0;
      s6_pass <= '0;
    end else begin
      s6_product <= PRODUCT_WIDTH'(add_select(cs_row_t'(s5_product[0]), cs_row_t'(s5_product[1]), PRODUCT_WIDTH / 2));
      s6_over <= s5_over;
      s6_leading <= s5_leading;
      s6_pass <= s5_pass;
    end
  end

  // 7: GAIN
  // The factor f = 32768 - g is kept as f - 1, the complement of g, and the
  // missing x is added in the last multiply. Below threshold both are zero.
  logic [PRODUCT_WIDTH-1:0] scaled;
  logic                     gain_limited;
  logic [GAIN_WIDTH-1:0]    s7_factor;
  logic                     s7_over;

  assign scaled = (s6_product >> s6_leading) >> 1;
  assign gain_limited = scaled[PRODUCT_WIDTH-1:GAIN_WIDTH] != '0;

  always_ff @(posedge stage_clk[7]) begin
    if (rst) begin
      s7_factor <= '0;
      s7_over <= 1'b0;
      s7_pass <= '0;
    end else begin
      s7_factor <= (s6_over && !gain_limited) ? ~scaled[GAIN_WIDTH-1:0] : '0;
      s7_over <= s6_over;
      s7_pass <= s6_pass;
    end
  end

  // 8: CLIP ERROR, CARRY-SAVE
  // The extra row adds the missing x and the correction row the rounding constant.
  logic signed [SAMPLE_WIDTH-1:0] x_i;
  logic signed [SAMPLE_WIDTH-1:0] x_q;
  // Only the low bits of each row are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0]          error_product_i;
  logic [2*CS_WIDTH-1:0]          error_product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][ERROR_WIDTH-1:0] s8_error_i;
  logic [1:0][ERROR_WIDTH-1:0] s8_error_q;

  assign x_i = s7_pass[PASS_WIDTH-2 -: SAMPLE_WIDTH];
  assign x_q = s7_pass[PASS_WIDTH-2-SAMPLE_WIDTH -: SAMPLE_WIDTH];
  assign error_product_i = product16(CS_WIDTH'(x_i), {1'b0, s7_factor}, s7_over ? CS_WIDTH'(x_i) : '0, 1'b1);
  assign error_product_q = product16(CS_WIDTH'(x_q), {1'b0, s7_factor}, s7_over ? CS_WIDTH'(x_q) : '0, 1'b1);

  always_ff @(posedge stage_clk[8]) begin
    if (rst) begin
      for (int row = 0; row < 2; row++) begin
        s8_error_i[row] <= '0;
        s8_error_q[row] <= '0;
      end
      s8_pass <= '0;
    end else begin
      s8_error_i[0] <= error_product_i[ERROR_WIDTH-1:0];
      s8_error_i[1] <= error_product_i[CS_WIDTH +: ERROR_WIDTH];
      s8_error_q[0] <= error_product_q[ERROR_WIDTH-1:0];
      s8_error_q[1] <= error_product_q[CS_WIDTH +: ERROR_WIDTH];
      s8_pass <= s7_pass;
    end
  end

  // 9: CLIP ERROR
  logic signed [ERROR_WIDTH-1:0] error_i;
  logic signed [ERROR_WIDTH-1:0] error_q;

  assign error_i = ERROR_WIDTH'(add_select(cs_row_t'(s8_error_i[0]), cs_row_t'(s8_error_i[1]), 15));
  assign error_q = ERROR_WIDTH'(add_select(cs_row_t'(s8_error_q[0]), cs_row_t'(s8_error_q[1]), 15));

  logic                    s9_phase;
  logic [CENTRE_WIDTH-1:0] s9_centre;

  always_ff @(posedge stage_clk[9]) begin
    if (rst) begin
      clip_i <= '0;
      clip_q <= '0;
      s9_phase <= 1'b0;
      s9_centre <= '0;
    end else begin
      clip_i <= SAMPLE_WIDTH'(error_i >>> 15);
      clip_q <= SAMPLE_WIDTH'(error_q >>> 15);
      s9_phase <= s8_pass[PASS_WIDTH-1];
      s9_centre <= s8_pass[CENTRE_WIDTH-1:0];
    end
  end

  assign clip_phase = s9_phase;
  assign {clip_centre_i, clip_centre_q, clip_centre_side} = s9_centre;

endmodule
