// APSK pre-clipper and constellation predistorter, one carrier.
module goldenrod_cfr
  import cfr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    clk_mod,
  input  logic                    clk_frm,
  input  logic                    rst_mod_n,
  input  logic                    rst_frm_n,

  // FRAMER STREAM
  input  logic [63:0]             frm_tdata,
  input  logic                    frm_tvalid,
  output logic                    frm_tready,
  input  logic                    frm_tlast,
  input  logic [3:0]              frm_tuser,

  // SAMPLE LINK
  input  logic                    sym_strobe,
  output logic [SAMPLE_WIDTH-1:0] smp_i,
  output logic [SAMPLE_WIDTH-1:0] smp_q,
  output logic                    smp_valid,

  // STATUS
  output logic                    sts_cfg_error,
  output logic                    sts_underflow,
  output logic                    sts_block_swap,
  output logic                    sts_fold_overrun,

  // SCAN
  input  logic                    scan_en,
  input  logic [MOD_CHAINS-1:0]   scan_in_mod,
  output logic [MOD_CHAINS-1:0]   scan_out_mod,
  input  logic [FRM_CHAINS-1:0]   scan_in_frm,
  output logic [FRM_CHAINS-1:0]   scan_out_frm
);

  // RESETS
  logic rst_mod;
  logic rst_frm;
  logic gate_rst_mod;
  logic gate_rst_frm;

  cfr_reset_tree u_reset_mod (
    .clk        (clk_mod),
    .rst_port_n (rst_mod_n),
    .rst        (rst_mod),
    .gate_rst   (gate_rst_mod)
  );

  cfr_reset_tree u_reset_frm (
    .clk        (clk_frm),
    .rst_port_n (rst_frm_n),
    .rst        (rst_frm),
    .gate_rst   (gate_rst_frm)
  );

  // FRAMER INGRESS
  logic                       label_valid;
  logic [63:0]                label_data;
  logic [1:0]                 label_slot;
  logic                       label_flag;
  logic                       config_valid;
  logic [63:0]                config_data;
  logic                       config_last;
  logic                       config_ready;
  logic                       buffer_free_next;
  logic [STORE_PTR_WIDTH-1:0] store_used;
  logic [STORE_PTR_WIDTH-1:0] write_pointer;
  logic                       mod_reset_seen;

  cfr_frm_ingress u_ingress (
    .clk              (clk_frm),
    .rst              (rst_frm),
    .frm_tdata        (frm_tdata),
    .frm_tvalid       (frm_tvalid),
    .frm_tready       (frm_tready),
    .frm_tlast        (frm_tlast),
    .frm_tuser        (frm_tuser),
    .label_valid      (label_valid),
    .label_data       (label_data),
    .label_slot       (label_slot),
    .label_flag       (label_flag),
    .store_used       (store_used),
    .mod_reset_seen   (mod_reset_seen),
    .config_valid     (config_valid),
    .config_data      (config_data),
    .config_last      (config_last),
    .config_ready     (config_ready),
    .buffer_free_next (buffer_free_next)
  );

  // PACKET CHECK
  logic                       packet_request;
  logic [STORE_PTR_WIDTH-1:0] packet_fence;
  logic [1:0]                 packet_type;
  logic [23:0]                packet_fields;
  logic [2:0]                 packet_payload_count;
  logic [6*64-1:0]            packet_payload;
  logic                       packet_acknowledge;
  logic                       packet_reject;
  logic                       cfg_error_pulse;

  cfr_cfg_check u_cfg_check (
    .clk                  (clk_frm),
    .rst                  (rst_frm),
    .scan_en              (scan_en),
    .config_valid         (config_valid),
    .config_data          (config_data),
    .config_last          (config_last),
    .config_ready         (config_ready),
    .buffer_free_next     (buffer_free_next),
    .write_pointer        (write_pointer),
    .mod_reset_seen       (mod_reset_seen),
    .packet_request       (packet_request),
    .packet_fence         (packet_fence),
    .packet_type          (packet_type),
    .packet_fields        (packet_fields),
    .packet_payload_count (packet_payload_count),
    .packet_payload       (packet_payload),
    .packet_acknowledge   (packet_acknowledge),
    .packet_reject        (packet_reject),
    .cfg_error_pulse      (cfg_error_pulse)
  );

  // FRAME STORE
  logic                       head_valid;
  logic [63:0]                head_labels;
  logic [1:0]                 head_slot;
  logic                       head_flag;
  logic                       head_pop;
  logic [STORE_PTR_WIDTH-1:0] read_pointer;
  logic                       frm_reset_seen;

  cfr_frame_store u_frame_store (
    .frm_clk        (clk_frm),
    .frm_rst        (rst_frm),
    .frm_gate_rst   (gate_rst_frm),
    .write_valid    (label_valid),
    .write_data     (label_data),
    .write_slot     (label_slot),
    .write_flag     (label_flag),
    .write_pointer  (write_pointer),
    .store_used     (store_used),
    .mod_reset_seen (mod_reset_seen),
    .mod_clk        (clk_mod),
    .mod_rst        (rst_mod),
    .mod_gate_rst   (gate_rst_mod),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_labels    (head_labels),
    .head_slot      (head_slot),
    .head_flag      (head_flag),
    .head_pop       (head_pop),
    .read_pointer   (read_pointer),
    .frm_reset_seen (frm_reset_seen)
  );

  // CONFIGURATION APPLY
  logic         fence_hold;
  logic         copy_start;
  logic [2:0]   copy_roll_off;
  logic [15:0]  copy_threshold;
  logic         copy_done;
  logic         bank_switch;
  logic         tap_write_valid;
  logic [5:0]   tap_write_address;
  logic [27:0]  tap_write_data;
  logic         tap_write_ready;
  logic         pts_wr_valid;
  logic [7:0]   pts_wr_addr;
  logic [127:0] pts_wr_data;
  logic         pts_wr_ready;
  logic         pts_idle;
  logic         cor_wr_valid;
  logic [6:0]   cor_wr_addr;
  logic [127:0] cor_wr_data;
  logic         cor_wr_ready;
  logic         cor_idle;
  logic         adapt_stopped;
  logic         adapt_en;

  cfr_cfg_apply u_cfg_apply (
    .clk                  (clk_mod),
    .rst                  (rst_mod),
    .gate_rst             (gate_rst_mod),
    .scan_en              (scan_en),
    .packet_request       (packet_request),
    .packet_fence         (packet_fence),
    .packet_type          (packet_type),
    .packet_fields        (packet_fields),
    .packet_payload_count (packet_payload_count),
    .packet_payload       (packet_payload),
    .packet_acknowledge   (packet_acknowledge),
    .packet_reject        (packet_reject),
    .frm_reset_seen       (frm_reset_seen),
    .read_pointer         (read_pointer),
    .fence_hold           (fence_hold),
    .copy_start           (copy_start),
    .copy_roll_off        (copy_roll_off),
    .copy_threshold       (copy_threshold),
    .copy_done            (copy_done),
    .bank_switch          (bank_switch),
    .tap_write_valid      (tap_write_valid),
    .tap_write_address    (tap_write_address),
    .tap_write_ready      (tap_write_ready),
    .pts_wr_valid         (pts_wr_valid),
    .pts_wr_addr          (pts_wr_addr),
    .pts_wr_data          (pts_wr_data),
    .pts_wr_ready         (pts_wr_ready),
    .pts_idle             (pts_idle),
    .cor_wr_valid         (cor_wr_valid),
    .cor_wr_addr          (cor_wr_addr),
    .cor_wr_data          (cor_wr_data),
    .cor_wr_ready         (cor_wr_ready),
    .cor_idle             (cor_idle),
    .adapt_stopped        (adapt_stopped),
    .adapt_en             (adapt_en)
  );

  // TAP LOADER
  logic        bank;
  logic        tap_load_valid;
  logic        tap_load_bank;
  logic [4:0]  tap_load_index;
  logic [15:0] tap_load_data;
  logic        final_bank_valid;
  logic        final_bank;

  cfr_tap_loader u_tap_loader (
    .clk               (clk_mod),
    .rst               (rst_mod),
    .copy_start        (copy_start),
    .copy_roll_off     (copy_roll_off),
    .copy_threshold    (copy_threshold),
    .copy_done         (copy_done),
    .bank_switch       (bank_switch),
    .bank              (bank),
    .tap_write_valid   (tap_write_valid),
    .tap_write_address (tap_write_address),
    .tap_write_data    (tap_write_data),
    .tap_write_ready   (tap_write_ready),
    .tap_load_valid    (tap_load_valid),
    .tap_load_bank     (tap_load_bank),
    .tap_load_index    (tap_load_index),
    .tap_load_data     (tap_load_data),
    .final_bank_valid  (final_bank_valid),
    .final_bank        (final_bank)
  );

  // STROBE AND SYMBOL SOURCE
  logic       strobe_trunk;
  logic       sym_valid;
  logic       sym_fill;
  logic [7:0] sym_label;
  logic [1:0] sym_slot;
  logic       sym_flag;
  logic       sym_bank;
  logic       sym_adapt;
  logic       underflow_pulse;

  cfr_strobe u_strobe (
    .clk          (clk_mod),
    .sym_strobe   (sym_strobe),
    .strobe_trunk (strobe_trunk)
  );

  cfr_symbol_source u_symbol_source (
    .clk             (clk_mod),
    .rst             (rst_mod),
    .gate_rst        (gate_rst_mod),
    .scan_en         (scan_en),
    .strobe_trunk    (strobe_trunk),
    .head_valid      (head_valid),
    .head_labels     (head_labels),
    .head_slot       (head_slot),
    .head_flag       (head_flag),
    .head_pop        (head_pop),
    .fence_hold      (fence_hold),
    .bank            (bank),
    .adapt_en        (adapt_en),
    .sym_valid       (sym_valid),
    .sym_fill        (sym_fill),
    .sym_label       (sym_label),
    .sym_slot        (sym_slot),
    .sym_flag        (sym_flag),
    .sym_bank        (sym_bank),
    .sym_adapt       (sym_adapt),
    .underflow_pulse (underflow_pulse)
  );

  // BLOCK TIMER AND MAPPER
  logic                   block_start;
  logic                   map_valid;
  logic                   map_fill;
  logic                   map_start;
  logic                   map_bank;
  logic                   map_adapt;
  logic [POINT_WIDTH-1:0] map_i;
  logic [POINT_WIDTH-1:0] map_q;
  logic [RING_WIDTH-1:0]  map_ring;
  logic                   map_label_busy;

  cfr_block_timer u_block_timer (
    .clk         (clk_mod),
    .rst         (rst_mod),
    .gate_rst    (gate_rst_mod),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid),
    .sym_fill    (sym_fill),
    .sym_flag    (sym_flag),
    .block_start (block_start)
  );

  cfr_mapper u_mapper (
    .clk            (clk_mod),
    .rst            (rst_mod),
    .gate_rst       (gate_rst_mod),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_fill       (sym_fill),
    .sym_label      (sym_label),
    .sym_slot       (sym_slot),
    .sym_bank       (sym_bank),
    .sym_adapt      (sym_adapt),
    .block_start    (block_start),
    .pts_wr_valid   (pts_wr_valid),
    .pts_wr_addr    (pts_wr_addr),
    .pts_wr_data    (pts_wr_data),
    .tap_write_data (tap_write_data),
    .pts_wr_ready   (pts_wr_ready),
    .pts_idle       (pts_idle),
    .map_valid      (map_valid),
    .map_fill       (map_fill),
    .map_start      (map_start),
    .map_bank       (map_bank),
    .map_adapt      (map_adapt),
    .map_i          (map_i),
    .map_q          (map_q),
    .map_ring       (map_ring),
    .map_label_busy (map_label_busy)
  );

  // CONTEXT AND CORRECTION
  logic                    cs_valid;
  logic [SAMPLE_WIDTH-1:0] cs_i;
  logic [SAMPLE_WIDTH-1:0] cs_q;
  logic [SIDE_WIDTH-1:0]   cs_side;
  logic                    pair_busy;
  logic                    fold_busy;
  logic                    block_swap_pulse;
  logic                    fold_overrun_pulse;
  logic                    fold_cor_request;
  logic                    fold_cor_write;
  logic [6:0]              fold_cor_word;
  logic [127:0]            fold_cor_data;
  logic                    fold_cor_taken;
  logic                    fold_read_valid;
  logic [127:0]            fold_read_word;

  cfr_context u_context (
    .clk                (clk_mod),
    .rst                (rst_mod),
    .gate_rst           (gate_rst_mod),
    .scan_en            (scan_en),
    .map_valid          (map_valid),
    .map_fill           (map_fill),
    .map_start          (map_start),
    .map_bank           (map_bank),
    .map_adapt          (map_adapt),
    .map_i              (map_i),
    .map_q              (map_q),
    .map_ring           (map_ring),
    .map_label_busy     (map_label_busy),
    .cs_valid           (cs_valid),
    .cs_i               (cs_i),
    .cs_q               (cs_q),
    .cs_side            (cs_side),
    .cor_wr_valid       (cor_wr_valid),
    .cor_wr_addr        (cor_wr_addr),
    .cor_wr_data        (cor_wr_data),
    .cor_wr_ready       (cor_wr_ready),
    .cor_idle           (cor_idle),
    .adapt_en           (adapt_en),
    .pair_busy          (pair_busy),
    .fold_busy          (fold_busy),
    .block_swap_pulse   (block_swap_pulse),
    .swap_delayed       (sts_block_swap),
    .fold_overrun_pulse (fold_overrun_pulse),
    .fold_cor_request   (fold_cor_request),
    .fold_cor_write     (fold_cor_write),
    .fold_cor_word      (fold_cor_word),
    .fold_cor_data      (fold_cor_data),
    .fold_cor_taken     (fold_cor_taken),
    .fold_read_valid    (fold_read_valid),
    .fold_read_word     (fold_read_word)
  );

  // TRIAL FILTER
  logic                    trial_valid;
  logic                    trial_phase;
  logic [SAMPLE_WIDTH-1:0] trial_i;
  logic [SAMPLE_WIDTH-1:0] trial_q;
  logic [SAMPLE_WIDTH-1:0] trial_centre_i;
  logic [SAMPLE_WIDTH-1:0] trial_centre_q;
  logic [SIDE_WIDTH-1:0]   trial_centre_side;

  cfr_interp #(
    .FINAL (1'b0)
  ) u_trial (
    .clk              (clk_mod),
    .rst              (rst_mod),
    .gate_rst         (gate_rst_mod),
    .scan_en          (scan_en),
    .tap_load_valid   (tap_load_valid),
    .tap_load_bank    (tap_load_bank),
    .tap_load_index   (tap_load_index),
    .tap_load_data    (tap_load_data),
    .cs_valid         (cs_valid),
    .cs_i             (cs_i),
    .cs_q             (cs_q),
    .cs_side          (cs_side),
    .smp_valid        (trial_valid),
    .smp_phase        (trial_phase),
    .smp_i            (trial_i),
    .smp_q            (trial_q),
    .centre_i         (trial_centre_i),
    .centre_q         (trial_centre_q),
    .centre_side      (trial_centre_side),
    .final_bank_valid (),
    .final_bank       ()
  );

  // CLIP
  logic                    clip_valid;
  logic                    clip_phase;
  logic [SAMPLE_WIDTH-1:0] clip_i;
  logic [SAMPLE_WIDTH-1:0] clip_q;
  logic [SAMPLE_WIDTH-1:0] clip_centre_i;
  logic [SAMPLE_WIDTH-1:0] clip_centre_q;
  logic [SIDE_WIDTH-1:0]   clip_centre_side;

  cfr_clip u_clip (
    .clk               (clk_mod),
    .rst               (rst_mod),
    .gate_rst          (gate_rst_mod),
    .scan_en           (scan_en),
    .tap_load_valid    (tap_load_valid),
    .tap_load_bank     (tap_load_bank),
    .tap_load_index    (tap_load_index),
    .tap_load_data     (tap_load_data),
    .trial_valid       (trial_valid),
    .trial_phase       (trial_phase),
    .trial_i           (trial_i),
    .trial_q           (trial_q),
    .trial_centre_i    (trial_centre_i),
    .trial_centre_q    (trial_centre_q),
    .trial_centre_side (trial_centre_side),
    .clip_valid        (clip_valid),
    .clip_phase        (clip_phase),
    .clip_i            (clip_i),
    .clip_q            (clip_q),
    .clip_centre_i     (clip_centre_i),
    .clip_centre_q     (clip_centre_q),
    .clip_centre_side  (clip_centre_side)
  );

  // MATCHED FILTER AND SUBTRACT
  logic                    proj_valid;
  logic [SAMPLE_WIDTH-1:0] proj_i;
  logic [SAMPLE_WIDTH-1:0] proj_q;
  logic [SAMPLE_WIDTH-1:0] proj_centre_i;
  logic [SAMPLE_WIDTH-1:0] proj_centre_q;
  logic [SIDE_WIDTH-1:0]   proj_centre_side;
  logic                    pe_valid;
  logic [SAMPLE_WIDTH-1:0] pe_i;
  logic [SAMPLE_WIDTH-1:0] pe_q;
  logic [SIDE_WIDTH-1:0]   pe_side;
  logic                    corrected_valid;
  logic [SAMPLE_WIDTH-1:0] corrected_i;
  logic [SAMPLE_WIDTH-1:0] corrected_q;
  logic [SIDE_WIDTH-1:0]   corrected_side;

  cfr_matched u_matched (
    .clk              (clk_mod),
    .rst              (rst_mod),
    .gate_rst         (gate_rst_mod),
    .scan_en          (scan_en),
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
    .proj_valid       (proj_valid),
    .proj_i           (proj_i),
    .proj_q           (proj_q),
    .proj_centre_i    (proj_centre_i),
    .proj_centre_q    (proj_centre_q),
    .proj_centre_side (proj_centre_side)
  );

  cfr_correct u_correct (
    .clk              (clk_mod),
    .rst              (rst_mod),
    .gate_rst         (gate_rst_mod),
    .scan_en          (scan_en),
    .proj_valid       (proj_valid),
    .proj_i           (proj_i),
    .proj_q           (proj_q),
    .proj_centre_i    (proj_centre_i),
    .proj_centre_q    (proj_centre_q),
    .proj_centre_side (proj_centre_side),
    .pe_valid         (pe_valid),
    .pe_i             (pe_i),
    .pe_q             (pe_q),
    .pe_side          (pe_side),
    .corrected_valid  (corrected_valid),
    .corrected_i      (corrected_i),
    .corrected_q      (corrected_q),
    .corrected_side   (corrected_side)
  );

  // FINAL FILTER
  cfr_interp #(
    .FINAL (1'b1)
  ) u_final (
    .clk              (clk_mod),
    .rst              (rst_mod),
    .gate_rst         (gate_rst_mod),
    .scan_en          (scan_en),
    .tap_load_valid   (tap_load_valid),
    .tap_load_bank    (tap_load_bank),
    .tap_load_index   (tap_load_index),
    .tap_load_data    (tap_load_data),
    .cs_valid         (corrected_valid),
    .cs_i             (corrected_i),
    .cs_q             (corrected_q),
    .cs_side          (corrected_side),
    .smp_valid        (smp_valid),
    .smp_phase        (),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .centre_i         (),
    .centre_q         (),
    .centre_side      (),
    .final_bank_valid (final_bank_valid),
    .final_bank       (final_bank)
  );

  // CENTROID AND FOLD
  logic         pairs_clearing;
  logic         fold_start;
  logic         fold_pair_enable;
  logic         fold_pair_write;
  logic         fold_pair_half;
  logic [7:0]   fold_pair_address;
  logic [63:0]  fold_read_data;

  cfr_centroid u_centroid (
    .clk               (clk_mod),
    .rst               (rst_mod),
    .gate_rst          (gate_rst_mod),
    .scan_en           (scan_en),
    .pe_valid          (pe_valid),
    .pe_i              (pe_i),
    .pe_q              (pe_q),
    .pe_side           (pe_side),
    .adapt_en          (adapt_en),
    .block_swap_pulse  (block_swap_pulse),
    .pair_busy         (pair_busy),
    .pairs_clearing    (pairs_clearing),
    .fold_start        (fold_start),
    .fold_pair_enable  (fold_pair_enable),
    .fold_pair_write   (fold_pair_write),
    .fold_pair_half    (fold_pair_half),
    .fold_pair_address (fold_pair_address),
    .fold_read_data    (fold_read_data)
  );

  cfr_fold u_fold (
    .clk               (clk_mod),
    .rst               (rst_mod),
    .gate_rst          (gate_rst_mod),
    .scan_en           (scan_en),
    .adapt_en          (adapt_en),
    .fold_start        (fold_start),
    .pairs_clearing    (pairs_clearing),
    .fold_busy         (fold_busy),
    .adapt_stopped     (adapt_stopped),
    .fold_pair_enable  (fold_pair_enable),
    .fold_pair_write   (fold_pair_write),
    .fold_pair_half    (fold_pair_half),
    .fold_pair_address (fold_pair_address),
    .fold_read_data    (fold_read_data),
    .fold_cor_request  (fold_cor_request),
    .fold_cor_write    (fold_cor_write),
    .fold_cor_word     (fold_cor_word),
    .fold_cor_data     (fold_cor_data),
    .fold_cor_taken    (fold_cor_taken),
    .fold_read_valid   (fold_read_valid),
    .fold_read_word    (fold_read_word)
  );

  // STATUS PORT FLOPS
  always_ff @(posedge clk_frm) begin
    if (rst_frm) begin
      sts_cfg_error <= 1'b0;
    end else begin
      sts_cfg_error <= cfg_error_pulse;
    end
  end

  always_ff @(posedge clk_mod) begin
    if (rst_mod) begin
      sts_underflow <= 1'b0;
      sts_block_swap <= 1'b0;
      sts_fold_overrun <= 1'b0;
    end else begin
      sts_underflow <= underflow_pulse;
      sts_block_swap <= block_swap_pulse;
      sts_fold_overrun <= fold_overrun_pulse;
    end
  end

  // SCAN OUTPUTS
  // The chains are stitched after placement, which replaces these ties.
  assign scan_out_mod = '0;
  assign scan_out_frm = '0;

endmodule
