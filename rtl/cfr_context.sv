// Symbol context, corrections lookup and the block boundary decision.
module cfr_context
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    gate_rst,  // copy of rst for the clock-gate enables
  input  logic                    scan_en,

  // MAPPED SYMBOLS
  input  logic                    map_valid,
  input  logic                    map_fill,
  input  logic                    map_start,
  input  logic                    map_bank,
  input  logic                    map_adapt,
  input  logic [POINT_WIDTH-1:0]  map_i,
  input  logic [POINT_WIDTH-1:0]  map_q,
  input  logic [RING_WIDTH-1:0]   map_ring,
  input  logic                    map_label_busy,

  // CORRECTED SYMBOLS
  output logic                    cs_valid,
  output logic [SAMPLE_WIDTH-1:0] cs_i,
  output logic [SAMPLE_WIDTH-1:0] cs_q,
  output logic [SIDE_WIDTH-1:0]   cs_side,

  // CONFIGURATION
  input  logic                    cor_wr_valid,
  input  logic [6:0]              cor_wr_addr,
  input  logic [127:0]            cor_wr_data,
  output logic                    cor_wr_ready,
  output logic                    cor_idle,
  input  logic                    adapt_en,

  // ADAPTATION
  input  logic                    pair_busy,
  input  logic                    fold_busy,
  output logic                    block_swap_pulse,
  input  logic                    swap_delayed,        // block_swap_pulse one cycle later (the status flop)
  output logic                    fold_overrun_pulse,

  // FOLD ACCESS
  input  logic                    fold_cor_request,
  input  logic                    fold_cor_write,
  input  logic [6:0]              fold_cor_word,
  input  logic [127:0]            fold_cor_data,
  output logic                    fold_cor_taken,       // the request of the previous cycle was issued
  output logic                    fold_read_valid,
  output logic [127:0]            fold_read_word
);

  // STAGE VALIDS
  logic held_valid;
  logic issue;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic fold_read_stage1;
  logic fold_read_stage2;
  logic fold_read_stage3;

  assign issue = map_valid & held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      cs_valid <= 1'b0;
    end else begin
      held_valid <= held_valid | map_valid;
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      cs_valid <= stage3_valid;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  cfr_clock_gate clock_gate (
    .clk         (clk),
    .enable      (map_valid | stage1_valid | stage2_valid | stage3_valid | fold_read_stage3 | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LOOK-AHEAD
  // A symbol waits here until the next one brings its ring.
  logic                   held_fill;
  logic                   held_start;
  logic                   held_bank;
  logic                   held_adapt;
  logic [POINT_WIDTH-1:0] held_i;
  logic [POINT_WIDTH-1:0] held_q;
  logic [RING_WIDTH-1:0]  held_ring;
  logic [RING_WIDTH-1:0]  previous_ring;
  logic                   held_label;
  logic [CONTEXT_WIDTH-1:0] symbol_context;

  assign held_label = held_valid & ~held_fill;
  assign symbol_context = {previous_ring, held_ring, map_ring};

  always_ff @(posedge gated_clk) begin
    if (map_valid) begin
      held_fill <= map_fill;
      held_start <= map_start;
      held_bank <= map_bank;
      held_adapt <= map_adapt;
      held_i <= map_i;
      held_q <= map_q;
      held_ring <= map_ring;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      previous_ring <= '0;
    end else if (issue) begin
      previous_ring <= held_ring;
    end
  end

  assign cor_idle = ~map_label_busy & ~held_label;

  // BOUNDARY DECISION
  // The registered busy level lags the accept by up to three cycles, so the
  // last two swap pulses keep the decision busy in between.
  logic busy_level;
  logic busy;
  logic boundary;
  logic adaptive;
  logic accept;
  logic refuse;
  logic active_copy;
  logic read_copy;
  logic block_accepted;
  logic accumulates;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_level <= 1'b1;
    end else begin
      busy_level <= pair_busy | fold_busy;
    end
  end

  assign busy = busy_level | block_swap_pulse | swap_delayed;
  assign boundary = issue & held_label & held_start;
  assign adaptive = held_adapt & adapt_en;
  assign accept = boundary & adaptive & ~busy;
  assign refuse = boundary & adaptive & busy;
  assign read_copy = active_copy ^ accept;
  assign accumulates = held_label & held_adapt & (held_start ? accept : block_accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_copy <= 1'b0;
      block_accepted <= 1'b0;
      block_swap_pulse <= 1'b0;
      fold_overrun_pulse <= 1'b0;
    end else begin
      active_copy <= read_copy;
      block_swap_pulse <= accept;
      fold_overrun_pulse <= refuse;
      if (!adapt_en) begin
        block_accepted <= 1'b0;
      end else if (boundary) begin
        block_accepted <= accept;
      end else if (issue && !held_adapt) begin
        block_accepted <= 1'b0;
      end
    end
  end

  // CORRECTIONS STORE
  // Priority: symbol read, configuration write, fold.
  logic         symbol_read;
  logic         config_write;
  logic         config_copy;
  logic         fold_grant;
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [127:0] store_write_data;
  logic [127:0] correction_word;

  assign symbol_read = issue & held_label;
  assign config_write = cor_wr_valid & ~symbol_read;
  assign cor_wr_ready = config_write & config_copy;
  assign fold_grant = fold_cor_request & ~symbol_read & ~cor_wr_valid & ~fold_cor_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_copy <= 1'b0;
      fold_cor_taken <= 1'b0;
      fold_read_stage1 <= 1'b0;
      fold_read_stage2 <= 1'b0;
      fold_read_stage3 <= 1'b0;
      fold_read_valid <= 1'b0;
    end else begin
      config_copy <= config_copy ^ config_write;
      fold_cor_taken <= fold_grant;
      fold_read_stage1 <= fold_grant & ~fold_cor_write;
      fold_read_stage2 <= fold_read_stage1;
      fold_read_stage3 <= fold_read_stage2;
      fold_read_valid <= fold_read_stage3;
    end
  end

  always_comb begin
    store_write = 1'b0;
    store_address = {~active_copy, fold_cor_word};
    store_write_data = fold_cor_data;
    if (symbol_read) begin
      store_address = {read_copy, symbol_context[8:2]};
    end else if (config_write) begin
      store_write = 1'b1;
      store_address = {config_copy, cor_wr_addr};
      store_write_data = cor_wr_data;
    end else if (fold_grant) begin
      store_write = fold_cor_write;
    end
  end

  assign store_enable = symbol_read | config_write | fold_grant;

  cfr_sram_256x128 corrections_store (
    .clk             (clk),
    .enable          (store_enable),
    .write           (store_write),
    .address         (store_address),
    .write_data      (store_write_data),
    .write_data_held (),
    .read_data       (correction_word)
  );

  always_ff @(posedge gated_clk) begin
    if (fold_read_stage3) begin
      fold_read_word <= correction_word;
    end
  end

  // CORRECTION PIPELINE
  logic                     stage1_fill;
  logic                     stage1_bank;
  logic                     stage1_accept;
  logic                     stage1_start;
  logic                     stage1_accumulates;
  logic [CONTEXT_WIDTH-1:0] stage1_context;
  logic [POINT_WIDTH-1:0]   stage1_i;
  logic [POINT_WIDTH-1:0]   stage1_q;
  logic                     stage2_fill;
  logic                     stage2_bank;
  logic                     stage2_accept;
  logic                     stage2_start;
  logic                     stage2_accumulates;
  logic [CONTEXT_WIDTH-1:0] stage2_context;
  logic [POINT_WIDTH-1:0]   stage2_i;
  logic [POINT_WIDTH-1:0]   stage2_q;
  logic                     stage3_fill;
  logic                     stage3_bank;
  logic                     stage3_accept;
  logic                     stage3_start;
  logic                     stage3_accumulates;
  logic [CONTEXT_WIDTH-1:0] stage3_context;
  logic [POINT_WIDTH-1:0]   stage3_i;
  logic [POINT_WIDTH-1:0]   stage3_q;

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      stage1_fill <= held_fill;
      stage1_bank <= held_bank;
      stage1_accept <= accept;
      stage1_start <= boundary;
      stage1_accumulates <= accumulates;
      stage1_context <= symbol_context;
      stage1_i <= held_i;
      stage1_q <= held_q;
    end
    if (stage1_valid) begin
      stage2_fill <= stage1_fill;
      stage2_bank <= stage1_bank;
      stage2_accept <= stage1_accept;
      stage2_start <= stage1_start;
      stage2_accumulates <= stage1_accumulates;
      stage2_context <= stage1_context;
      stage2_i <= stage1_i;
      stage2_q <= stage1_q;
    end
    if (stage2_valid) begin
      stage3_fill <= stage2_fill;
      stage3_bank <= stage2_bank;
      stage3_accept <= stage2_accept;
      stage3_start <= stage2_start;
      stage3_accumulates <= stage2_accumulates;
      stage3_context <= stage2_context;
      stage3_i <= stage2_i;
      stage3_q <= stage2_q;
    end
  end

  // CORRECTION ADD
  // Every lane is added and saturated, and the context picks one afterwards, which keeps the
  // lane select out of the carry chain into the cs_ flops.
  function automatic logic [15:0] add_saturate(input logic [POINT_WIDTH-1:0] point,
                                               input logic [15:0] correction);
    logic [16:0] sum;
    sum = 17'($signed(point)) + 17'($signed(correction));
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  logic [15:0] lane_i [4];
  logic [15:0] lane_q [4];
  logic [15:0] corrected_i;
  logic [15:0] corrected_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_i[lane] = add_saturate(stage3_i, correction_word[32 * lane +: 16]);
      lane_q[lane] = add_saturate(stage3_q, correction_word[32 * lane + 16 +: 16]);
    end
  end

  assign corrected_i = lane_i[stage3_context[1:0]];
  assign corrected_q = lane_q[stage3_context[1:0]];

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      cs_i <= stage3_fill ? '0 : corrected_i;
      cs_q <= stage3_fill ? '0 : corrected_q;
      cs_side <= {stage3_fill, stage3_bank, stage3_accept, stage3_start, stage3_accumulates, stage3_context};
    end
  end

endmodule
