// Per-context error sums in the two centroid pairs.
module cfr_centroid
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    gate_rst,  // copy of rst for the clock-gate enables
  input  logic                    scan_en,

  // PROJECTED ERRORS
  input  logic                    pe_valid,
  input  logic [SAMPLE_WIDTH-1:0] pe_i,
  input  logic [SAMPLE_WIDTH-1:0] pe_q,
  input  logic [SIDE_WIDTH-1:0]   pe_side,

  // ADAPTATION
  input  logic                    adapt_en,
  input  logic                    block_swap_pulse,
  output logic                    pair_busy,            // boundary on its way, old pair draining or clear running
  output logic                    pairs_clearing,
  output logic                    fold_start,

  // FOLD ACCESS TO THE IDLE PAIR
  input  logic                    fold_pair_enable,
  input  logic                    fold_pair_write,      // clears the word
  input  logic                    fold_pair_half,       // context[8] of the word
  input  logic [7:0]              fold_pair_address,
  output logic [63:0]             fold_read_data
);

  // PAIR CLEAR
  // The clear stays reported for one cycle after its last write, which
  // reaches the macro a cycle later through the request flops.
  logic       adapt_en_delayed;
  logic       clear_start;
  logic       clearing;
  logic       clear_tail;
  logic [7:0] clear_address;

  assign clear_start = adapt_en_delayed & ~adapt_en;
  assign pairs_clearing = rst | clearing | clear_tail | clear_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_en_delayed <= 1'b0;
      clearing <= 1'b1;
      clear_tail <= 1'b1;
      clear_address <= '0;
    end else begin
      adapt_en_delayed <= adapt_en;
      clear_tail <= clearing;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        clearing <= clear_address != 8'd255;
      end
    end
  end

  // BOUNDARY ARRIVAL
  logic arriving_boundary;
  logic interrupted;                        // adaptation stopped since the last accepted decision
  logic discard;                            // no accepted boundary has arrived since the last stop
  logic in_flight;
  logic swap_pending;
  logic honored;
  logic active_pair;
  logic symbol_pair;
  logic accumulate;
  logic old_pair_busy;

  assign arriving_boundary = pe_valid & pe_side[SIDE_START] & pe_side[SIDE_ACCEPT];
  assign honored = arriving_boundary & ~interrupted & adapt_en & ~clearing;
  assign symbol_pair = active_pair ^ honored;
  assign accumulate = pe_valid & pe_side[SIDE_ACC] & ~pe_side[SIDE_FILL] & adapt_en & ~clearing & (honored | ~discard);
  assign fold_start = swap_pending & ~old_pair_busy & adapt_en;
  assign pair_busy = in_flight | swap_pending | pairs_clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      interrupted <= 1'b1;
      discard <= 1'b1;
      in_flight <= 1'b0;
      swap_pending <= 1'b0;
      active_pair <= 1'b0;
    end else begin
      if (!adapt_en || clearing) begin
        interrupted <= 1'b1;
      end else if (block_swap_pulse) begin
        interrupted <= 1'b0;
      end
      if (!adapt_en || clearing) begin
        discard <= 1'b1;
      end else if (honored) begin
        discard <= 1'b0;
      end
      if (block_swap_pulse) begin
        in_flight <= 1'b1;
      end else if (arriving_boundary) begin
        in_flight <= 1'b0;
      end
      if (!adapt_en) begin
        swap_pending <= 1'b0;
      end else if (honored) begin
        swap_pending <= 1'b1;
      end else if (fold_start) begin
        swap_pending <= 1'b0;
      end
      active_pair <= symbol_pair;
    end
  end

  // STAGE VALIDS
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic buffer_valid;
  logic last_valid;

  always_ff @(posedge clk) begin
    if (rst || pairs_clearing) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      buffer_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      stage1_valid <= accumulate;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      buffer_valid <= stage3_valid & accumulate;
      last_valid <= last_valid | accumulate;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  cfr_clock_gate clock_gate (
    .clk         (clk),
    .enable      (accumulate | stage1_valid | stage2_valid | stage3_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BYPASS TAG
  // The last accumulated word is forwarded when pair and context match, which
  // covers a write that the next read of the same word cannot see yet.
  logic                     last_pair;
  logic [CONTEXT_WIDTH-1:0] last_context;
  logic                     bypass;

  assign bypass = last_valid & (last_pair == symbol_pair) & (last_context == pe_side[CONTEXT_WIDTH-1:0]);

  // ACCUMULATE PIPELINE
  logic [SAMPLE_WIDTH-1:0]  stage1_i;
  logic [SAMPLE_WIDTH-1:0]  stage1_q;
  logic                     stage1_bypass;
  logic                     stage2_pair;
  logic [CONTEXT_WIDTH-1:0] stage2_context;
  logic [SAMPLE_WIDTH-1:0]  stage2_i;
  logic [SAMPLE_WIDTH-1:0]  stage2_q;
  logic                     stage2_bypass;
  logic                     stage3_pair;
  logic [CONTEXT_WIDTH-1:0] stage3_context;
  logic [SAMPLE_WIDTH-1:0]  stage3_i;
  logic [SAMPLE_WIDTH-1:0]  stage3_q;
  logic                     stage3_bypass;
  logic                     buffer_pair;
  logic [CONTEXT_WIDTH-1:0] buffer_context;
  logic [63:0]              result_word;

  always_ff @(posedge gated_clk) begin
    if (accumulate) begin
      last_pair <= symbol_pair;
      last_context <= pe_side[CONTEXT_WIDTH-1:0];
      stage1_i <= pe_i;
      stage1_q <= pe_q;
      stage1_bypass <= bypass;
    end
    if (stage1_valid) begin
      stage2_pair <= last_pair;
      stage2_context <= last_context;
      stage2_i <= stage1_i;
      stage2_q <= stage1_q;
      stage2_bypass <= stage1_bypass;
    end
    if (stage2_valid) begin
      stage3_pair <= stage2_pair;
      stage3_context <= stage2_context;
      stage3_i <= stage2_i;
      stage3_q <= stage2_q;
      stage3_bypass <= stage2_bypass;
    end
  end

  // SUM UPDATE
  logic [63:0]            pair_read_data [4];
  // Bits 63:61 of a pair word are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            old_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_WIDTH:0]     wide_sum_i;
  logic [SUM_WIDTH:0]     wide_sum_q;
  logic [SUM_WIDTH-1:0]   new_sum_i;
  logic [SUM_WIDTH-1:0]   new_sum_q;
  logic [COUNT_WIDTH-1:0] new_count;
  logic [63:0]            new_word;

  assign old_word = stage3_bypass ? result_word : pair_read_data[{stage3_pair, stage3_context[8]}];
  assign wide_sum_i = (SUM_WIDTH + 1)'($signed(old_word[24:0])) + (SUM_WIDTH + 1)'($signed(stage3_i));
  assign wide_sum_q = (SUM_WIDTH + 1)'($signed(old_word[49:25])) + (SUM_WIDTH + 1)'($signed(stage3_q));
  assign new_count = old_word[60:50] + COUNT_WIDTH'(1);

  always_comb begin
    new_sum_i = wide_sum_i[SUM_WIDTH-1:0];
    new_sum_q = wide_sum_q[SUM_WIDTH-1:0];
    if (wide_sum_i[SUM_WIDTH] != wide_sum_i[SUM_WIDTH-1]) begin
      new_sum_i = {wide_sum_i[SUM_WIDTH], {(SUM_WIDTH - 1){~wide_sum_i[SUM_WIDTH]}}};
    end
    if (wide_sum_q[SUM_WIDTH] != wide_sum_q[SUM_WIDTH-1]) begin
      new_sum_q = {wide_sum_q[SUM_WIDTH], {(SUM_WIDTH - 1){~wide_sum_q[SUM_WIDTH]}}};
    end
  end

  assign new_word = {3'b000, new_count, new_sum_q, new_sum_i};

  // WRITE BUFFER
  // A write that meets the read of the next symbol (spacing three) is held
  // for one cycle. The read after that comes two cycles later at the
  // earliest, so the following cycle is always free.
  logic write_direct;

  assign write_direct = stage3_valid & ~accumulate;

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      result_word <= new_word;
      buffer_pair <= stage3_pair;
      buffer_context <= stage3_context;
    end
  end

  always_comb begin
    old_pair_busy = 1'b0;
    if (stage1_valid && last_pair != active_pair) begin
      old_pair_busy = 1'b1;
    end
    if (stage2_valid && stage2_pair != active_pair) begin
      old_pair_busy = 1'b1;
    end
    if (stage3_valid && stage3_pair != active_pair) begin
      old_pair_busy = 1'b1;
    end
    if (buffer_valid && buffer_pair != active_pair) begin
      old_pair_busy = 1'b1;
    end
  end

  // FOLD READ SELECT
  logic fold_half_stage1;
  logic fold_half_stage2;
  logic fold_half_stage3;

  always_ff @(posedge clk) begin
    fold_half_stage1 <= fold_pair_half;
    fold_half_stage2 <= fold_half_stage1;
    fold_half_stage3 <= fold_half_stage2;
  end

  assign fold_read_data = pair_read_data[{~active_pair, fold_half_stage3}];

  // PAIR MACROS
  // Macros 0 to 3 are A0, A1, B0 and B1. Priority: clear, symbol read,
  // symbol write, fold.
  logic [1:0]  read_macro;
  logic [1:0]  write_macro;
  logic [1:0]  fold_macro;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  assign read_macro = {symbol_pair, pe_side[8]};
  assign write_macro = write_direct ? {stage3_pair, stage3_context[8]} : {buffer_pair, buffer_context[8]};
  assign write_address = write_direct ? stage3_context[7:0] : buffer_context[7:0];
  assign write_word = write_direct ? new_word : result_word;
  assign fold_macro = {~active_pair, fold_pair_half};

  for (genvar macro = 0; macro < 4; macro++) begin : g_pair
    logic symbol_read;
    logic symbol_write;
    logic fold_access;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] data;

    assign symbol_read = accumulate & (read_macro == 2'(macro));
    assign symbol_write = (write_direct | buffer_valid) & (write_macro == 2'(macro));
    assign fold_access = fold_pair_enable & (fold_macro == 2'(macro));
    assign enable = clearing | symbol_read | symbol_write | fold_access;
    assign write = clearing | (~symbol_read & (symbol_write | fold_pair_write));

    always_comb begin
      address = fold_pair_address;
      data = '0;
      if (clearing) begin
        address = clear_address;
      end else if (symbol_read) begin
        address = pe_side[7:0];
      end else if (symbol_write) begin
        address = write_address;
        data = write_word;
      end
    end

    cfr_sram_256x64 pair_store (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data),
      .read_data  (pair_read_data[macro])
    );
  end

endmodule
