// Takes good packets from the clk_frm side and applies them in label order.
module cfr_cfg_apply
  import cfr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       gate_rst,  // copy of rst for the clock-gate enables
  input  logic                       scan_en,

  // HELD PACKET FROM CLK_FRM
  input  logic                       packet_request,      // clk_frm, unsynchronized
  input  logic [STORE_PTR_WIDTH-1:0] packet_fence,        // qualified by the request
  input  logic [1:0]                 packet_type,
  input  logic [23:0]                packet_fields,       // header bits 31:8
  input  logic [2:0]                 packet_payload_count,
  input  logic [6*64-1:0]            packet_payload,
  output logic                       packet_acknowledge,
  output logic                       packet_reject,

  // LABEL ORDER
  input  logic                       frm_reset_seen,
  input  logic [STORE_PTR_WIDTH-1:0] read_pointer,
  output logic                       fence_hold,

  // TAP LOADER
  output logic                       copy_start,
  output logic [2:0]                 copy_roll_off,
  output logic [15:0]                copy_threshold,
  input  logic                       copy_done,
  output logic                       bank_switch,
  output logic                       tap_write_valid,
  output logic [5:0]                 tap_write_address,
  input  logic                       tap_write_ready,

  // KIND_POINTS AND KIND_CORRECTIONS STORES
  output logic                       pts_wr_valid,
  output logic [7:0]                 pts_wr_addr,
  output logic [127:0]               pts_wr_data,
  input  logic                       pts_wr_ready,
  input  logic                       pts_idle,
  output logic                       cor_wr_valid,
  output logic [6:0]                 cor_wr_addr,
  output logic [127:0]               cor_wr_data,
  input  logic                       cor_wr_ready,
  input  logic                       cor_idle,

  // ADAPTATION
  input  logic                       adapt_stopped,
  output logic                       adapt_en
);

  localparam logic [1:0] KIND_CONTROL = 2'd0;
  localparam logic [1:0] KIND_POINTS = 2'd1;
  localparam logic [1:0] KIND_CORRECTIONS = 2'd2;
  localparam logic [1:0] KIND_TAPS = 2'd3;

  localparam int W = STORE_PTR_WIDTH;

  // HANDSHAKE
  logic request_seen;
  logic waiting;
  logic pending;
  logic take;

  cfr_sync request_sync (
    .clk (clk),
    .rst (rst),
    .d   (packet_request),
    .q   (request_seen)
  );

  assign waiting = request_seen & ~packet_acknowledge;
  assign take = waiting & ~pending;

  // A packet that waits behind the one being applied already holds back the
  // labels behind it. Its fence is stable while the request is seen.
  logic         waiting_q;
  logic [W-1:0] waiting_fence;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting) begin
      waiting_fence <= packet_fence;
    end
  end

  // PACKET IN APPLICATION
  logic [1:0]   kind;
  logic [7:0]   base_address;
  logic [7:4]   base_high;
  logic [3:0]   item_count;               // words or tap-store writes
  logic         next_adapt;
  logic [W-1:0] fence;
  logic         fence_reached;
  logic         at_fence;
  logic         at_fence_q;
  logic         pass;

  assign at_fence = fence_reached | (read_pointer == fence);

  // The low address bits are loaded from the same fields as next_adapt and copy_roll_off, so
  // those registers are reused to avoid duplicate flops.
  assign base_address = {base_high, copy_roll_off, next_adapt};

  always_ff @(posedge clk) begin
    if (take) begin
      kind <= packet_type;
      next_adapt <= packet_fields[0];
      fence <= packet_fence;
      case (packet_type)
        KIND_POINTS:      base_high <= packet_fields[7:4];
        KIND_CORRECTIONS: base_high <= {1'b0, packet_fields[6:4]};
        default:          base_high <= {2'b00, packet_fields[5:4]};
      endcase
      if (packet_type == KIND_TAPS) begin
        item_count <= {packet_payload_count, 1'b0};
      end else begin
        item_count <= {2'b00, packet_payload_count[2:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      fence_reached <= 1'b0;
      at_fence_q <= 1'b0;
    end else begin
      if (take) begin
        pending <= 1'b1;
      end else if (pass) begin
        pending <= 1'b0;
      end

      // Labels ahead of a taken packet are gone once a clk_frm reset has
      // emptied the store.
      if (take) begin
        fence_reached <= frm_reset_seen;
      end else if (frm_reset_seen) begin
        fence_reached <= 1'b1;
      end

      at_fence_q <= pending & at_fence & ~take;
    end
  end

  assign fence_hold = (pending & (kind != KIND_TAPS) & at_fence) |
                      (waiting_q & waiting & (read_pointer == waiting_fence));

  // KIND_CONTROL
  logic control_pass;

  assign control_pass = pending & (kind == KIND_CONTROL) & at_fence & copy_done;
  assign bank_switch = control_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_start <= 1'b0;
      adapt_en <= 1'b0;
    end else begin
      copy_start <= take & (packet_type == KIND_CONTROL);
      if (control_pass) begin
        adapt_en <= next_adapt;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      copy_roll_off <= packet_fields[3:1];
      copy_threshold <= packet_fields[23:8];
    end
  end

  // WRITE START
  // Points and corrections look at the idle flags one cycle after the fence
  // is reached, when the last label ahead has reached the mapper.
  logic writing;
  logic reject;
  logic points_start;
  logic corrections_start;

  assign reject = pending & (kind == KIND_CORRECTIONS) & at_fence & adapt_en & ~writing;
  assign points_start = pending & (kind == KIND_POINTS) & at_fence_q & pts_idle & ~writing;
  assign corrections_start = pending & (kind == KIND_CORRECTIONS) & at_fence_q & ~adapt_en & adapt_stopped & cor_idle & ~writing;

  // WRITE ENGINE
  logic         word_valid;
  logic         word_accepted;
  logic [3:0]   item;
  logic         item_load;
  logic         last_load;
  logic         writes_done;
  logic [127:0] item_data;
  logic [27:0]  tap_word;

  always_comb begin
    case (kind)
      KIND_POINTS:      word_accepted = word_valid & pts_wr_ready;
      KIND_CORRECTIONS: word_accepted = word_valid & cor_wr_ready;
      KIND_TAPS:        word_accepted = word_valid & tap_write_ready;
      default:     word_accepted = 1'b0;
    endcase
  end

  assign item_load = writing & (item != item_count) & (~word_valid | word_accepted);
  assign last_load = item_load & (item + 4'd1 == item_count);
  assign writes_done = writing & (item == item_count) & word_accepted;

  // Payload beat 2k and 2k + 1 make word k. A taps beat j / 2 gives tap-store
  // word j from bits 27:0 or 59:32.
  assign tap_word = packet_payload[64*item[3:1] + 32*item[0] +: 28];

  always_comb begin
    if (kind == KIND_TAPS) begin
      item_data = {100'd0, tap_word};
    end else begin
      item_data = packet_payload[128*item[1:0] +: 128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      word_valid <= 1'b0;
      item <= 4'd0;
    end else begin
      if (take) begin
        writing <= packet_type == KIND_TAPS;
      end else if (points_start || corrections_start) begin
        writing <= 1'b1;
      end else if (writes_done) begin
        writing <= 1'b0;
      end

      if (take) begin
        item <= 4'd0;
      end else if (item_load) begin
        item <= item + 4'd1;
      end

      word_valid <= item_load | (word_valid & ~word_accepted);
    end
  end

  logic         word_clk;
  logic [127:0] word_data;
  logic [7:0]   word_address;

  cfr_clock_gate word_gate (
    .clk         (clk),
    .enable      (item_load | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (item_load) begin
      word_data <= item_data;
      word_address <= base_address + {4'd0, item};
    end
  end

  assign pts_wr_valid = word_valid & (kind == KIND_POINTS);
  assign pts_wr_addr = word_address;
  assign pts_wr_data = word_data;
  assign cor_wr_valid = word_valid & (kind == KIND_CORRECTIONS);
  assign cor_wr_addr = word_address[6:0];
  assign cor_wr_data = word_data;
  assign tap_write_valid = word_valid & (kind == KIND_TAPS);
  assign tap_write_address = word_address[5:0];

  assign pass = control_pass | reject | writes_done;

  // BUFFER RELEASE
  // The acknowledge stays high while the buffer is still read and until the
  // request is seen low, so one packet is never taken twice.
  logic buffer_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_needed <= 1'b0;
      packet_acknowledge <= 1'b0;
      packet_reject <= 1'b0;
    end else begin
      if (take) begin
        buffer_needed <= packet_type != KIND_CONTROL;
      end else if (last_load || reject) begin
        buffer_needed <= 1'b0;
      end

      if (take) begin
        packet_acknowledge <= 1'b1;
      end else if (!buffer_needed && !request_seen) begin
        packet_acknowledge <= 1'b0;
      end

      if (take) begin
        packet_reject <= 1'b0;
      end else if (reject) begin
        packet_reject <= 1'b1;
      end
    end
  end

endmodule
