// Original and mutated centroid unit side by side on one stream of projected errors.
module fold_start_miter
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_next,
  input  logic                    pe_valid_next,
  input  logic [SAMPLE_WIDTH-1:0] pe_i_next,
  input  logic [SAMPLE_WIDTH-1:0] pe_q_next,
  input  logic [SIDE_WIDTH-1:0]   pe_side_next,
  input  logic                    adapt_en_next,
  input  logic                    block_swap_pulse_next,
  input  logic                    fold_pair_enable_next,
  input  logic                    fold_pair_write_next,
  input  logic                    fold_pair_half_next,
  input  logic [7:0]              fold_pair_address_next
);

  // INPUT FLOPS
  // Every input changes only at a clk_mod edge, as the flops that drive it in the design do.
  logic                    rst;
  logic                    pe_valid;
  logic [SAMPLE_WIDTH-1:0] pe_i;
  logic [SAMPLE_WIDTH-1:0] pe_q;
  logic [SIDE_WIDTH-1:0]   pe_side;
  logic                    adapt_en;
  logic                    block_swap_pulse;
  logic                    fold_pair_enable;
  logic                    fold_pair_write;
  logic                    fold_pair_half;
  logic [7:0]              fold_pair_address;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    pe_valid <= pe_valid_next;
    pe_i <= pe_i_next;
    pe_q <= pe_q_next;
    pe_side <= pe_side_next;
    adapt_en <= adapt_en_next;
    block_swap_pulse <= block_swap_pulse_next;
    fold_pair_enable <= fold_pair_enable_next;
    fold_pair_write <= fold_pair_write_next;
    fold_pair_half <= fold_pair_half_next;
    fold_pair_address <= fold_pair_address_next;
  end

  // TWO COPIES
  logic        pair_busy [2];
  logic        pairs_clearing [2];
  logic        fold_start [2];
  logic [63:0] fold_read_data [2];

  cfr_centroid original (
    .clk               (clk),
    .rst               (rst),
    .gate_rst          (rst),
    .scan_en           (1'b0),
    .pe_valid          (pe_valid),
    .pe_i              (pe_i),
    .pe_q              (pe_q),
    .pe_side           (pe_side),
    .adapt_en          (adapt_en),
    .block_swap_pulse  (block_swap_pulse),
    .pair_busy         (pair_busy[0]),
    .pairs_clearing    (pairs_clearing[0]),
    .fold_start        (fold_start[0]),
    .fold_pair_enable  (fold_pair_enable),
    .fold_pair_write   (fold_pair_write),
    .fold_pair_half    (fold_pair_half),
    .fold_pair_address (fold_pair_address),
    .fold_read_data    (fold_read_data[0])
  );

  cfr_centroid_mutant mutant (
    .clk               (clk),
    .rst               (rst),
    .gate_rst          (rst),
    .scan_en           (1'b0),
    .pe_valid          (pe_valid),
    .pe_i              (pe_i),
    .pe_q              (pe_q),
    .pe_side           (pe_side),
    .adapt_en          (adapt_en),
    .block_swap_pulse  (block_swap_pulse),
    .pair_busy         (pair_busy[1]),
    .pairs_clearing    (pairs_clearing[1]),
    .fold_start        (fold_start[1]),
    .fold_pair_enable  (fold_pair_enable),
    .fold_pair_write   (fold_pair_write),
    .fold_pair_half    (fold_pair_half),
    .fold_pair_address (fold_pair_address),
    .fold_read_data    (fold_read_data[1])
  );

  // ENVIRONMENT
  // Both copies start from any state and are held in reset for the first 16 cycles. Symbols
  // reach the unit at least two cycles apart, as strobes are.
  logic [4:0] warm;
  logic       started;
  logic       valid_last;

  initial begin
    warm = '0;
  end

  always_ff @(posedge clk) begin
    warm <= started ? warm : warm + 5'd1;
    valid_last <= pe_valid;
  end

  assign started = warm == 5'd16;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!(pe_valid && valid_last));
  end

  // ONE CYCLE LATE AT MOST, NEVER EARLY
  // A fold runs from a fold_start outside reset (cfr_fold ignores one in reset). The mutant
  // may start a fold one cycle after the original, and pair_busy then stays up for that cycle;
  // in every other respect the two agree. A reset or a fall of adapt_en in that cycle stops
  // the original's fold, and the mutant then starts none.
  logic start [2];
  logic original_started_alone;

  assign start[0] = fold_start[0] & ~rst;
  assign start[1] = fold_start[1] & ~rst;

  always_ff @(posedge clk) begin
    original_started_alone <= start[0] & ~start[1];
  end

  always_comb begin
    if (started) begin
      assert (pairs_clearing[0] == pairs_clearing[1]);
      assert (!start[1] || start[0] || original_started_alone);
      assert (!original_started_alone || start[1] || rst || !adapt_en);
      assert (pair_busy[1] == (pair_busy[0] | original_started_alone));
    end
  end

endmodule
