// Original and mutated packet check side by side on one clk_frm stream.
module ready_reset_miter (
  input  logic        clk,
  input  logic        rst_next,
  input  logic [63:0] frm_tdata_next,
  input  logic        frm_tvalid_next,
  input  logic        frm_tlast_next,
  input  logic [3:0]  frm_tuser_next,
  input  logic [8:0]  store_used_next,
  input  logic        mod_reset_seen_next,
  input  logic [8:0]  write_pointer_next,
  input  logic        packet_acknowledge_next,
  input  logic        packet_reject_next
);

  // INPUT FLOPS
  // Every input changes only at a clk_frm edge, as the reset tree, the framer's flops and the
  // synchronized clk_mod signals do. The acknowledge enters through the design's own
  // synchronizer, so this costs no generality there.
  logic        rst;
  logic [63:0] frm_tdata;
  logic        frm_tvalid;
  logic        frm_tlast;
  logic [3:0]  frm_tuser;
  logic [8:0]  store_used;
  logic        mod_reset_seen;
  logic [8:0]  write_pointer;
  logic        packet_acknowledge;
  logic        packet_reject;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    frm_tdata <= frm_tdata_next;
    frm_tvalid <= frm_tvalid_next;
    frm_tlast <= frm_tlast_next;
    frm_tuser <= frm_tuser_next;
    store_used <= store_used_next;
    mod_reset_seen <= mod_reset_seen_next;
    write_pointer <= write_pointer_next;
    packet_acknowledge <= packet_acknowledge_next;
    packet_reject <= packet_reject_next;
  end

  // TWO COPIES
  logic        frm_tready [2];
  logic        label_valid [2];
  logic [63:0] label_data [2];
  logic [1:0]  label_slot [2];
  logic        label_flag [2];
  logic        config_valid [2];
  logic [63:0] config_data [2];
  logic        config_last [2];
  logic        config_ready [2];
  logic        buffer_free_next [2];
  logic        packet_request [2];
  logic [8:0]  packet_fence [2];
  logic [1:0]  packet_type [2];
  logic [23:0] packet_fields [2];
  logic [2:0]  packet_payload_count [2];
  logic [383:0] packet_payload [2];
  logic        cfg_error_pulse [2];

  for (genvar copy = 0; copy < 2; copy++) begin : side
    cfr_frm_ingress ingress (
      .clk              (clk),
      .rst              (rst),
      .frm_tdata        (frm_tdata),
      .frm_tvalid       (frm_tvalid),
      .frm_tready       (frm_tready[copy]),
      .frm_tlast        (frm_tlast),
      .frm_tuser        (frm_tuser),
      .label_valid      (label_valid[copy]),
      .label_data       (label_data[copy]),
      .label_slot       (label_slot[copy]),
      .label_flag       (label_flag[copy]),
      .store_used       (store_used),
      .mod_reset_seen   (mod_reset_seen),
      .config_valid     (config_valid[copy]),
      .config_data      (config_data[copy]),
      .config_last      (config_last[copy]),
      .config_ready     (config_ready[copy]),
      .buffer_free_next (buffer_free_next[copy])
    );
  end

  cfr_cfg_check original (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .config_valid         (config_valid[0]),
    .config_data          (config_data[0]),
    .config_last          (config_last[0]),
    .config_ready         (config_ready[0]),
    .buffer_free_next     (buffer_free_next[0]),
    .write_pointer        (write_pointer),
    .mod_reset_seen       (mod_reset_seen),
    .packet_request       (packet_request[0]),
    .packet_fence         (packet_fence[0]),
    .packet_type          (packet_type[0]),
    .packet_fields        (packet_fields[0]),
    .packet_payload_count (packet_payload_count[0]),
    .packet_payload       (packet_payload[0]),
    .packet_acknowledge   (packet_acknowledge),
    .packet_reject        (packet_reject),
    .cfg_error_pulse      (cfg_error_pulse[0])
  );

  cfr_cfg_check_mutant mutant (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .config_valid         (config_valid[1]),
    .config_data          (config_data[1]),
    .config_last          (config_last[1]),
    .config_ready         (config_ready[1]),
    .buffer_free_next     (buffer_free_next[1]),
    .write_pointer        (write_pointer),
    .mod_reset_seen       (mod_reset_seen),
    .packet_request       (packet_request[1]),
    .packet_fence         (packet_fence[1]),
    .packet_type          (packet_type[1]),
    .packet_fields        (packet_fields[1]),
    .packet_payload_count (packet_payload_count[1]),
    .packet_payload       (packet_payload[1]),
    .packet_acknowledge   (packet_acknowledge),
    .packet_reject        (packet_reject),
    .cfg_error_pulse      (cfg_error_pulse[1])
  );

  // ENVIRONMENT
  // Both copies start from any state and are held in reset for the first 16 cycles. rst comes
  // from the reset tree, so once high it stays high for the 16-cycle minimum. The acknowledge
  // and the other clk_mod inputs are free.
  logic [4:0] warm;
  logic       started;
  logic [4:0] reset_run;

  initial begin
    warm = '0;
    reset_run = '0;
  end

  always_ff @(posedge clk) begin
    warm <= started ? warm : warm + 5'd1;
    reset_run <= rst ? (reset_run == 5'd31 ? reset_run : reset_run + 5'd1) : 5'd0;
  end

  assign started = warm == 5'd16;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (reset_run != 5'd0 && reset_run < 5'd16) begin
      assume (rst);
    end
  end

  // HELD PACKET OF THE MUTANT
  // The clk_mod side reads the packet only between the request and the end of its own
  // acknowledge, and the clk_frm side sees the buffer held over all of that. The mutant must
  // leave the packet as it was when the request rose for as long as it sees the buffer held.
  logic         held_last;
  logic [8:0]   fence_last;
  logic [1:0]   type_last;
  logic [23:0]  fields_last;
  logic [2:0]   count_last;
  logic [383:0] payload_last;
  logic         fence_moved;

  always_ff @(posedge clk) begin
    held_last <= ~buffer_free_next[1];
    fence_last <= packet_fence[1];
    type_last <= packet_type[1];
    fields_last <= packet_fields[1];
    count_last <= packet_payload_count[1];
    payload_last <= packet_payload[1];
    fence_moved <= mod_reset_seen & packet_request[1];
  end

  // INDUCTION HELPERS
  // What the two copies share once the reset has flushed them: every flop with a reset and
  // every synchronizer stage, the CRC and header while a packet is open, each payload word
  // once the open packet has passed it, and the buffer gate's latch except in the first
  // cycle of a reset, the only one in which a beat can still sit in the port flops. With
  // these the checks below are inductive, so k-induction proves them in a few steps.
`ifdef HELPERS
  always_comb begin
    assert (warm <= 5'd16);
    assert (started || reset_run == warm);
    if (warm >= 5'd1) begin
      assert (side[0].ingress.beat_valid == side[1].ingress.beat_valid);
      assert (side[0].ingress.frm_tready == side[1].ingress.frm_tready);
      assert (!side[0].ingress.beat_valid || side[0].ingress.beat_data == side[1].ingress.beat_data
              && side[0].ingress.beat_last == side[1].ingress.beat_last
              && side[0].ingress.beat_user == side[1].ingress.beat_user);
      assert (original.beat_index == mutant.beat_index);
      assert (original.packet_request == mutant.packet_request);
      assert (original.cfg_error_pulse == mutant.cfg_error_pulse);
      assert (original.acknowledge_sync.stage[0] == mutant.acknowledge_sync.stage[0]);
      assert (original.beat_index == 4'd0 || original.crc == mutant.crc);
      assert (original.beat_index == 4'd0 || original.header_type == mutant.header_type
              && original.packet_fields == mutant.packet_fields);
      for (int beat = 0; beat < 6; beat++) begin
        if (original.beat_index >= 4'(beat + 2)) begin
          assert (original.packet_payload[64*beat +: 64] == mutant.packet_payload[64*beat +: 64]);
        end
      end
      if (original.packet_request) begin
        assert (original.header_type == mutant.header_type);
        assert (original.packet_fields == mutant.packet_fields);
        assert (original.packet_payload_count == mutant.packet_payload_count);
        assert (original.packet_fence == mutant.packet_fence);
        for (int beat = 0; beat < 6; beat++) begin
          if (beat < original.packet_payload_count) begin
            assert (original.packet_payload[64*beat +: 64] == mutant.packet_payload[64*beat +: 64]);
          end
        end
      end
      assert (!rst || reset_run == 5'd0 || !side[0].ingress.beat_valid);
      assert (rst && reset_run <= 5'd1 || original.buffer_gate.icg.enabled == mutant.buffer_gate.icg.enabled);
    end
    if (warm >= 5'd2) begin
      assert (original.acknowledge_sync.stage[1] == mutant.acknowledge_sync.stage[1]);
    end
    if (warm >= 5'd3) begin
      assert (original.acknowledge_seen_q == mutant.acknowledge_seen_q);
    end
  end
`endif

  // EQUAL AT EVERY OUTPUT OF THE PAIR
  // The held packet is compared while the request is up, and its payload only up to the
  // beats that the packet carries.
  always_comb begin
    if (started) begin
      assert (frm_tready[0] == frm_tready[1]);
      assert (label_valid[0] == label_valid[1]);
      assert (!label_valid[0] || label_data[0] == label_data[1] && label_slot[0] == label_slot[1]
              && label_flag[0] == label_flag[1]);
      assert (buffer_free_next[0] == buffer_free_next[1]);
      assert (packet_request[0] == packet_request[1]);
      assert (cfg_error_pulse[0] == cfg_error_pulse[1]);
      if (packet_request[0]) begin
        assert (packet_fence[0] == packet_fence[1]);
        assert (packet_type[0] == packet_type[1]);
        assert (packet_fields[0] == packet_fields[1]);
        assert (packet_payload_count[0] == packet_payload_count[1]);
        for (int beat = 0; beat < 6; beat++) begin
          if (beat < packet_payload_count[0]) begin
            assert (packet_payload[0][64*beat +: 64] == packet_payload[1][64*beat +: 64]);
          end
        end
      end
      if (held_last && !buffer_free_next[1]) begin
        assert (packet_type[1] == type_last);
        assert (packet_fields[1] == fields_last);
        assert (packet_payload_count[1] == count_last);
        assert (packet_payload[1] == payload_last);
        assert (fence_moved || packet_fence[1] == fence_last);
      end
    end
  end

endmodule
