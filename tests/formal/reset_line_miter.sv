// Original and mutated matched filter side by side on one stream of clip errors.
module reset_line_miter
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_next,
  input  logic                    tap_load_valid_next,
  input  logic                    tap_load_bank_next,
  input  logic [4:0]              tap_load_index_next,
  input  logic [15:0]             tap_load_data_next,
  input  logic                    clip_valid_next,
  input  logic                    clip_phase_next,
  input  logic [SAMPLE_WIDTH-1:0] clip_i_next,
  input  logic [SAMPLE_WIDTH-1:0] clip_q_next,
  input  logic [SAMPLE_WIDTH-1:0] clip_centre_i_next,
  input  logic [SAMPLE_WIDTH-1:0] clip_centre_q_next,
  input  logic [SIDE_WIDTH-1:0]   clip_centre_side_next
);

  // INPUT FLOPS
  // Every input changes only at a clk_mod edge, as the flops that drive it in the design do.
  logic                    rst;
  logic                    tap_load_valid;
  logic                    tap_load_bank;
  logic [4:0]              tap_load_index;
  logic [15:0]             tap_load_data;
  logic                    clip_valid;
  logic                    clip_phase;
  logic [SAMPLE_WIDTH-1:0] clip_i;
  logic [SAMPLE_WIDTH-1:0] clip_q;
  logic [SAMPLE_WIDTH-1:0] clip_centre_i;
  logic [SAMPLE_WIDTH-1:0] clip_centre_q;
  logic [SIDE_WIDTH-1:0]   clip_centre_side;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    tap_load_valid <= tap_load_valid_next;
    tap_load_bank <= tap_load_bank_next;
    tap_load_index <= tap_load_index_next;
    tap_load_data <= tap_load_data_next;
    clip_valid <= clip_valid_next;
    clip_phase <= clip_phase_next;
    clip_i <= clip_i_next;
    clip_q <= clip_q_next;
    clip_centre_i <= clip_centre_i_next;
    clip_centre_q <= clip_centre_q_next;
    clip_centre_side <= clip_centre_side_next;
  end

  // TWO COPIES
  logic                    proj_valid [2];
  logic [SAMPLE_WIDTH-1:0] proj_i [2];
  logic [SAMPLE_WIDTH-1:0] proj_q [2];
  logic [SAMPLE_WIDTH-1:0] proj_centre_i [2];
  logic [SAMPLE_WIDTH-1:0] proj_centre_q [2];
  logic [SIDE_WIDTH-1:0]   proj_centre_side [2];

  cfr_matched original (
    .clk              (clk),
    .rst              (rst),
    .gate_rst         (rst),
    .scan_en          (1'b0),
    .tap_load_valid   (tap_load_valid),
    .tap_load_bank    (tap_load_bank),
    .tap_load_index   (tap_load_index),
    .tap_load_data    (tap_load_data),
    .clip_valid       (clip_valid),
    .clip_phase       (clip_phase),
    .clip_i           (clip_i),
    .clip_q           (clip_q),
    .clip_centre_i    (clip_centre_i),
    .clip_centre_q    (clip_centre_q),
    .clip_centre_side (clip_centre_side),
    .proj_valid       (proj_valid[0]),
    .proj_i           (proj_i[0]),
    .proj_q           (proj_q[0]),
    .proj_centre_i    (proj_centre_i[0]),
    .proj_centre_q    (proj_centre_q[0]),
    .proj_centre_side (proj_centre_side[0])
  );

  cfr_matched_mutant mutant (
    .clk              (clk),
    .rst              (rst),
    .gate_rst         (rst),
    .scan_en          (1'b0),
    .tap_load_valid   (tap_load_valid),
    .tap_load_bank    (tap_load_bank),
    .tap_load_index   (tap_load_index),
    .tap_load_data    (tap_load_data),
    .clip_valid       (clip_valid),
    .clip_phase       (clip_phase),
    .clip_i           (clip_i),
    .clip_q           (clip_q),
    .clip_centre_i    (clip_centre_i),
    .clip_centre_q    (clip_centre_q),
    .clip_centre_side (clip_centre_side),
    .proj_valid       (proj_valid[1]),
    .proj_i           (proj_i[1]),
    .proj_q           (proj_q[1]),
    .proj_centre_i    (proj_centre_i[1]),
    .proj_centre_q    (proj_centre_q[1]),
    .proj_centre_side (proj_centre_side[1])
  );

  // START AND CLIP STREAM
  // A 16-cycle reset first, from any state. The clip stage is a fixed pipeline behind the trial
  // filter, whose second beat always follows its first, so a phase-0 error taken outside reset
  // has its phase-1 error in the next cycle. Phase-1 errors are otherwise free.
  logic [4:0] warm;
  logic       started;
  logic       phase1_owed;

  initial begin
    warm = '0;
  end

  always_ff @(posedge clk) begin
    warm <= started ? warm : warm + 5'd1;
    phase1_owed <= clip_valid & ~clip_phase & ~rst;
  end

  assign started = warm == 5'd16;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (phase1_owed) begin
      assume (clip_valid && clip_phase);
    end
  end

  // PRODUCT INPUTS EQUAL
  // The error line is read only into the pre-add flops, and everything behind them is the same
  // logic in both copies, so equal pre-add flops give equal outputs. The tap banks have no reset
  // and never see the error line, so their flops are left out.
  always_comb begin
    if (started) begin
      assert (original.p_valid == mutant.p_valid);
      assert (original.p_group == mutant.p_group);
      for (int lane = 0; lane <= HALF_SPAN; lane++) begin
        assert (original.p_sum_i[lane] == mutant.p_sum_i[lane]);
        assert (original.p_sum_q[lane] == mutant.p_sum_q[lane]);
      end
    end
  end

endmodule
