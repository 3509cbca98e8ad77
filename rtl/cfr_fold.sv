// Fold of the idle centroid pair into the shadow corrections.
module cfr_fold
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         gate_rst,  // copy of rst for the clock-gate enables
  input  logic         scan_en,

  // CONTROL
  input  logic         adapt_en,
  input  logic         fold_start,
  input  logic         pairs_clearing,
  output logic         fold_busy,
  output logic         adapt_stopped,

  // IDLE PAIR
  output logic         fold_pair_enable,
  output logic         fold_pair_write,
  output logic         fold_pair_half,
  output logic [7:0]   fold_pair_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  fold_read_data,      // bits 63:61 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  // SHADOW CORRECTIONS
  output logic         fold_cor_request,
  output logic         fold_cor_write,
  output logic [6:0]   fold_cor_word,
  output logic [127:0] fold_cor_data,
  input  logic         fold_cor_taken,
  input  logic         fold_read_valid,
  input  logic [127:0] fold_read_word
);

  // RUN CONTROL
  logic running;
  logic last_write;

  always_ff @(posedge clk) begin
    if (rst || !adapt_en) begin
      running <= 1'b0;
    end else if (fold_start) begin
      running <= 1'b1;
    end else if (last_write) begin
      running <= 1'b0;
    end
  end

  assign fold_busy = running;
  assign adapt_stopped = ~adapt_en & ~running & ~pairs_clearing;

  // CLOCK GATE
  // Everything below runs on the gated clock and is set up again by fold_start.
  logic gated_clk;
  logic restart;

  assign restart = rst | ~adapt_en | fold_start;

  cfr_clock_gate clock_gate (
    .clk         (clk),
    .enable      (running | fold_start | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PAIR SEQUENCE
  // Each word W takes eight cycles on macro W[6] of the idle pair: four
  // reads of contexts 4W to 4W+3, then four clears. Word W may start only
  // when the mean slot of its parity is free.
  logic [7:0] pair_word;                    // 128 when every word has been read
  logic [2:0] pair_step;
  logic [1:0] mean_slot_busy;
  logic       pair_go;

  assign pair_go = running & adapt_en & ~pair_word[7] & ((pair_step != 3'd0) | ~mean_slot_busy[pair_word[0]]);
  assign fold_pair_enable = pair_go;
  assign fold_pair_write = pair_step[2];
  assign fold_pair_half = pair_word[6];
  assign fold_pair_address = {pair_word[5:0], pair_step[1:0]};

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      pair_word <= '0;
      pair_step <= '0;
    end else if (pair_go) begin
      pair_step <= pair_step + 3'd1;
      if (pair_step == 3'd7) begin
        pair_word <= pair_word + 8'd1;
      end
    end
  end

  // PAIR READ RETURN
  logic       read_stage1;
  logic       read_stage2;
  logic       read_stage3;
  logic [1:0] read_lane_stage1;
  logic [1:0] read_lane_stage2;
  logic [1:0] read_lane_stage3;
  logic       read_slot_stage1;
  logic       read_slot_stage2;
  logic       read_slot_stage3;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
    end else begin
      read_stage1 <= pair_go & ~fold_pair_write;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
    read_lane_stage1 <= pair_step[1:0];
    read_lane_stage2 <= read_lane_stage1;
    read_lane_stage3 <= read_lane_stage2;
    read_slot_stage1 <= pair_word[0];
    read_slot_stage2 <= read_slot_stage1;
    read_slot_stage3 <= read_slot_stage2;
  end

  // MEAN PIPELINE
  // mean = sat16(rnd(s r, 11 + e)) with r = floor(2^21 / (1024 + 8 j)). The
  // rounding shift is split as ((p >>> (10 + e)) + 1) >>> 1, which is exact.
  logic [11:0] reciprocal_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_reciprocal
    assign reciprocal_table[index] = 12'(2097152 / (1024 + 8 * index));
  end

  logic                   count_valid;
  logic [1:0]             count_lane;
  logic                   count_slot;
  logic [COUNT_WIDTH-1:0] count_n;
  logic [SUM_WIDTH-1:0]   count_sum_i;
  logic [SUM_WIDTH-1:0]   count_sum_q;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= read_stage3;
    end
    count_lane <= read_lane_stage3;
    count_slot <= read_slot_stage3;
    count_n <= fold_read_data[60:50];
    count_sum_i <= fold_read_data[24:0];
    count_sum_q <= fold_read_data[49:25];
  end

  // Count normalization
  logic [3:0]             leading_one;
  // Only bits 9:3 below the leading one form the table index.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNT_WIDTH-1:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < COUNT_WIDTH; bit_index++) begin
      if (count_n[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  assign normalized = count_n << (4'd10 - leading_one);

  logic                 norm_valid;
  logic [1:0]           norm_lane;
  logic                 norm_slot;
  logic                 norm_nonzero;
  logic [3:0]           norm_exponent;
  logic [6:0]           norm_index;
  logic [SUM_WIDTH-1:0] norm_sum_i;
  logic [SUM_WIDTH-1:0] norm_sum_q;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= count_valid;
    end
    norm_lane <= count_lane;
    norm_slot <= count_slot;
    norm_nonzero <= count_n != '0;
    norm_exponent <= leading_one;
    norm_index <= normalized[9:3];
    norm_sum_i <= count_sum_i;
    norm_sum_q <= count_sum_q;
  end

  // Reciprocal lookup
  logic                 table_valid;
  logic [1:0]           table_lane;
  logic                 table_slot;
  logic                 table_nonzero;
  logic [3:0]           table_exponent;
  logic [11:0]          table_reciprocal;
  logic [SUM_WIDTH-1:0] table_sum_i;
  logic [SUM_WIDTH-1:0] table_sum_q;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= norm_valid;
    end
    table_lane <= norm_lane;
    table_slot <= norm_slot;
    table_nonzero <= norm_nonzero;
    table_exponent <= norm_exponent;
    table_reciprocal <= reciprocal_table[norm_index];
    table_sum_i <= norm_sum_i;
    table_sum_q <= norm_sum_q;
  end

  // Products
  // The product is kept in carry-save form for a stage and its carry chain runs in the next,
  // since the whole 25 x 13 product missed 1 ns at the slow corner after the clock tree (run 04)
  // and two 6-bit halves with their own carry chains still missed the placement margin (run 05).
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 13;

  // Only the low bits of each row are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CS_WIDTH-1:0]    mean_product_i;
  logic [2*CS_WIDTH-1:0]    mean_product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     partial_valid;
  logic [1:0]               partial_lane;
  logic                     partial_slot;
  logic                     partial_nonzero;
  logic [3:0]               partial_exponent;
  logic [PRODUCT_WIDTH-1:0] partial_i;         // sum row
  logic [PRODUCT_WIDTH-1:0] partial_q;
  logic [PRODUCT_WIDTH-5:0] partial_carry_i;   // carry row without bits 5, 3, 1 and 0, which are zero
  logic [PRODUCT_WIDTH-5:0] partial_carry_q;

  assign mean_product_i = product14(CS_WIDTH'($signed(table_sum_i)), {2'b00, table_reciprocal}, 1'b0);
  assign mean_product_q = product14(CS_WIDTH'($signed(table_sum_q)), {2'b00, table_reciprocal}, 1'b0);

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= table_valid;
    end
    partial_lane <= table_lane;
    partial_slot <= table_slot;
    partial_nonzero <= table_nonzero;
    partial_exponent <= table_exponent;
    partial_i <= mean_product_i[PRODUCT_WIDTH-1:0];
    partial_carry_i <= {mean_product_i[CS_WIDTH + 6 +: PRODUCT_WIDTH - 6], mean_product_i[CS_WIDTH + 4], mean_product_i[CS_WIDTH + 2]};
    partial_q <= mean_product_q[PRODUCT_WIDTH-1:0];
    partial_carry_q <= {mean_product_q[CS_WIDTH + 6 +: PRODUCT_WIDTH - 6], mean_product_q[CS_WIDTH + 4], mean_product_q[CS_WIDTH + 2]};
  end

  logic                            product_valid;
  logic [1:0]                      product_lane;
  logic                            product_slot;
  logic                            product_nonzero;
  logic [3:0]                      product_exponent;
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
    product_lane <= partial_lane;
    product_slot <= partial_slot;
    product_nonzero <= partial_nonzero;
    product_exponent <= partial_exponent;
    product_i <= partial_i + {partial_carry_i[PRODUCT_WIDTH-5:2], 1'b0, partial_carry_i[1], 1'b0, partial_carry_i[0], 2'b00};
    product_q <= partial_q + {partial_carry_q[PRODUCT_WIDTH-5:2], 1'b0, partial_carry_q[1], 1'b0, partial_carry_q[0], 2'b00};
  end

  // Shift by 10 + e
  localparam int SHIFT_WIDTH = PRODUCT_WIDTH - 10;

  logic                          shift_valid;
  logic [1:0]                    shift_lane;
  logic                          shift_slot;
  logic                          shift_nonzero;
  logic signed [SHIFT_WIDTH-1:0] shift_i;
  logic signed [SHIFT_WIDTH-1:0] shift_q;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= product_valid;
    end
    shift_lane <= product_lane;
    shift_slot <= product_slot;
    shift_nonzero <= product_nonzero;
    shift_i <= SHIFT_WIDTH'((product_i >>> 10) >>> product_exponent);
    shift_q <= SHIFT_WIDTH'((product_q >>> 10) >>> product_exponent);
  end

  // Rounding and saturation
  logic signed [SHIFT_WIDTH-1:0] rounded_i;
  logic signed [SHIFT_WIDTH-1:0] rounded_q;
  logic [15:0]                   mean_i;
  logic [15:0]                   mean_q;

  assign rounded_i = (shift_i + SHIFT_WIDTH'(1)) >>> 1;
  assign rounded_q = (shift_q + SHIFT_WIDTH'(1)) >>> 1;

  always_comb begin
    mean_i = rounded_i[15:0];
    mean_q = rounded_q[15:0];
    if (rounded_i > SHIFT_WIDTH'(32767)) begin
      mean_i = 16'h7fff;
    end else if (rounded_i < -SHIFT_WIDTH'(32768)) begin
      mean_i = 16'h8000;
    end
    if (rounded_q > SHIFT_WIDTH'(32767)) begin
      mean_q = 16'h7fff;
    end else if (rounded_q < -SHIFT_WIDTH'(32768)) begin
      mean_q = 16'h8000;
    end
  end

  // MEAN SLOTS
  // Two slots by word parity collect the four lanes of a word.
  logic [7:0][31:0] mean_lane;             // {slot, lane}
  logic [7:0]  mean_keep;                   // lane has a count and takes the mean
  logic [1:0]  mean_slot_full;

  // SHADOW SLOTS
  logic [7:0]   command_word;               // next shadow word to read, 128 when all are read
  logic [7:0]   return_word;                // next shadow word to come back
  logic [1:0]   shadow_slot_busy;
  logic [1:0]   shadow_slot_valid;
  logic [1:0][127:0] shadow_slot;

  // MERGE
  logic [7:0]   merge_word;
  logic         merge_slot;
  logic [127:0] merge_shadow;
  logic         merge;
  logic         out_valid;
  logic [6:0]   out_word;
  logic [127:0] out_data;

  assign merge_slot = merge_word[0];
  assign merge_shadow = shadow_slot[merge_slot];
  assign merge = ~merge_word[7] & mean_slot_full[merge_slot] & shadow_slot_valid[merge_slot] & ~out_valid;

  // COMMANDS
  // One command at a time is offered to the corrections store. A pending
  // write goes first, then the next shadow read if its slot is free.
  logic command_valid;
  logic command_write;
  logic [6:0] command_address;
  logic next_write;
  logic next_read;

  assign next_write = out_valid & ~(command_valid & command_write);
  assign next_read = ~command_word[7] & ~shadow_slot_busy[command_word[0]];
  assign last_write = fold_cor_taken & command_valid & command_write & (command_address == 7'd127);

  assign fold_cor_request = running & adapt_en & command_valid;
  assign fold_cor_write = command_write;
  assign fold_cor_word = command_address;
  assign fold_cor_data = out_data;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_word <= '0;
    end else if (!command_valid || fold_cor_taken) begin
      command_valid <= next_write | next_read;
      command_write <= next_write;
      if (next_write) begin
        command_address <= out_word;
      end else if (next_read) begin
        command_address <= command_word[6:0];
        command_word <= command_word + 8'd1;
      end
    end
  end

  // SLOT BOOKKEEPING
  logic write_taken;
  logic read_queued;

  assign write_taken = fold_cor_taken & command_valid & command_write;
  assign read_queued = ~(command_valid & ~fold_cor_taken) & ~next_write & next_read;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      mean_slot_busy <= '0;
      mean_slot_full <= '0;
      shadow_slot_busy <= '0;
      shadow_slot_valid <= '0;
      return_word <= '0;
      merge_word <= '0;
      out_valid <= 1'b0;
    end else begin
      if (pair_go && pair_step == 3'd0) begin
        mean_slot_busy[pair_word[0]] <= 1'b1;
      end
      if (shift_valid && shift_lane == 2'd3) begin
        mean_slot_full[shift_slot] <= 1'b1;
      end
      if (read_queued) begin
        shadow_slot_busy[command_word[0]] <= 1'b1;
      end
      if (fold_read_valid) begin
        shadow_slot_valid[return_word[0]] <= 1'b1;
        return_word <= return_word + 8'd1;
      end
      if (merge) begin
        mean_slot_busy[merge_slot] <= 1'b0;
        mean_slot_full[merge_slot] <= 1'b0;
        shadow_slot_busy[merge_slot] <= 1'b0;
        shadow_slot_valid[merge_slot] <= 1'b0;
        merge_word <= merge_word + 8'd1;
        out_valid <= 1'b1;
      end else if (write_taken) begin
        out_valid <= 1'b0;
      end
    end
  end

  // SLOT DATA
  always_ff @(posedge gated_clk) begin
    if (shift_valid) begin
      mean_lane[{shift_slot, shift_lane}] <= {mean_q, mean_i};
      mean_keep[{shift_slot, shift_lane}] <= shift_nonzero;
    end
    if (fold_read_valid) begin
      shadow_slot[return_word[0]] <= fold_read_word;
    end
    if (merge) begin
      out_word <= merge_word[6:0];
      for (int lane = 0; lane < 4; lane++) begin
        out_data[32 * lane +: 32] <= mean_keep[{merge_slot, 2'(lane)}] ? mean_lane[{merge_slot, 2'(lane)}] : merge_shadow[32 * lane +: 32];
      end
    end
  end

endmodule
