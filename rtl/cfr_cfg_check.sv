// Configuration packet collection, length, type and CRC-32 check, and the held packet.
module cfr_cfg_check
  import cfr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // BEATS FROM THE INGRESS
  input  logic                       config_valid,
  input  logic [63:0]                config_data,
  input  logic                       config_last,
  output logic                       config_ready,
  output logic                       buffer_free_next,
  input  logic [STORE_PTR_WIDTH-1:0] write_pointer,
  input  logic                       mod_reset_seen,

  // HELD PACKET TO CLK_MOD
  output logic                       packet_request,
  output logic [STORE_PTR_WIDTH-1:0] packet_fence,
  output logic [1:0]                 packet_type,
  output logic [23:0]                packet_fields,       // header bits 31:8
  output logic [2:0]                 packet_payload_count,
  output logic [6*64-1:0]            packet_payload,
  input  logic                       packet_acknowledge,  // clk_mod, unsynchronized
  input  logic                       packet_reject,       // clk_mod, qualified by the acknowledge

  // STATUS
  output logic                       cfg_error_pulse
);

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 63; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? CRC_POLY : 32'h0);
    end
    return value;
  endfunction

  // ACKNOWLEDGE
  // This synchronizer has no reset, so the clk_frm side stays busy through its
  // own reset while the clk_mod side is still reading the buffer.
  logic acknowledge_seen;
  logic acknowledge_seen_q;

  cfr_sync #(
    .HAS_RESET (1'b0)
  ) acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (packet_acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    acknowledge_seen_q <= acknowledge_seen;
  end

  // BUFFER STATE
  logic buffer_busy;

  assign buffer_busy = packet_request | acknowledge_seen | acknowledge_seen_q;
  assign config_ready = ~buffer_busy & ~rst;
  assign buffer_free_next = ~packet_request & ~acknowledge_seen;

  // PACKET COLLECTION
  logic        beat_taken;
  logic [3:0]  beat_index;                  // beats so far, stops at 8
  logic [31:0] crc;
  logic [31:0] crc_in;

  assign beat_taken = config_valid & config_ready;
  assign crc_in = (beat_index == 4'd0) ? CRC_INIT : crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 4'd0;
    end else if (beat_taken) begin
      if (config_last) begin
        beat_index <= 4'd0;
      end else if (beat_index != 4'd8) begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && !config_last) begin
      crc <= crc_step(crc_in, config_data);
    end
  end

  // PACKET BUFFER
  // The data flops take no reset and the gate leaves reset out of its enable,
  // so a rst_frm_n never disturbs a packet that the clk_mod side is applying.
  logic buffer_write;
  logic buffer_clk;

  assign buffer_write = beat_taken & ~config_last & (beat_index <= 4'd6);

  cfr_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (buffer_write),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  logic [3:0] header_type;

  always_ff @(posedge buffer_clk) begin
    if (beat_index == 4'd0) begin
      header_type <= config_data[3:0];
      packet_fields <= config_data[31:8];
    end
  end

  assign packet_type = header_type[1:0];

  for (genvar beat = 0; beat < 6; beat++) begin : payload_word
    always_ff @(posedge buffer_clk) begin
      if (beat_index == 4'(beat + 1)) begin
        packet_payload[64*beat +: 64] <= config_data;
      end
    end
  end

  // CHECK AT THE LAST BEAT
  logic       packet_end;
  logic [2:0] payload_count;
  logic       length_good;
  logic       crc_good;
  logic       payload_even;
  logic       type_good;
  logic       packet_good;

  assign packet_end = beat_taken & config_last;
  assign payload_count = 3'(beat_index - 4'd1);
  assign length_good = (beat_index >= 4'd1) & (beat_index <= 4'd7);
  assign crc_good = crc == config_data[31:0];
  assign payload_even = (payload_count == 3'd2) | (payload_count == 3'd4) | (payload_count == 3'd6);

  always_comb begin
    case (header_type)
      4'd0:    type_good = 1'b1;
      4'd1:    type_good = payload_even;
      4'd2:    type_good = payload_even;
      4'd3:    type_good = payload_count != 3'd0;
      default: type_good = 1'b0;
    endcase
  end

  assign packet_good = length_good & crc_good & type_good;

  // HELD PACKET
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_request <= 1'b0;
    end else if (acknowledge_seen) begin
      packet_request <= 1'b0;
    end else if (packet_end && packet_good) begin
      packet_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      packet_payload_count <= payload_count;
    end
  end

  // A held packet that the clk_mod side has not taken yet moves to the start
  // of the store that a clk_mod reset empties.
  always_ff @(posedge clk) begin
    if (packet_end) begin
      packet_fence <= mod_reset_seen ? '0 : write_pointer;
    end else if (mod_reset_seen && packet_request && !acknowledge_seen) begin
      packet_fence <= '0;
    end
  end

  // ERROR PULSE
  logic reject_done;

  assign reject_done = acknowledge_seen_q & ~acknowledge_seen & packet_reject;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_error_pulse <= 1'b0;
    end else begin
      cfg_error_pulse <= (packet_end & ~packet_good) | reject_done;
    end
  end

endmodule
