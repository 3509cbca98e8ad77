// Framer stream port flops, beat classification and frm_tready.
module cfr_frm_ingress
  import cfr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // FRAMER STREAM
  input  logic [63:0]                frm_tdata,
  input  logic                       frm_tvalid,
  output logic                       frm_tready,
  input  logic                       frm_tlast,
  input  logic [3:0]                 frm_tuser,

  // LABEL WORDS TO THE FRAME STORE
  output logic                       label_valid,
  output logic [63:0]                label_data,
  output logic [1:0]                 label_slot,
  output logic                       label_flag,
  input  logic [STORE_PTR_WIDTH-1:0] store_used,
  input  logic                       mod_reset_seen,

  // CONFIGURATION BEATS TO THE PACKET CHECK
  output logic                       config_valid,
  output logic [63:0]                config_data,
  output logic                       config_last,
  input  logic                       config_ready,
  input  logic                       buffer_free_next
);

  // PORT FLOPS
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [3:0]  beat_user;
  logic        beat_taken;

  // The data flops load whenever frm_tready is high, so the port feeds them
  // through the hold mux only and a stalled beat stays put while it is low.
  always_ff @(posedge clk) begin
    if (frm_tready) begin
      beat_data <= frm_tdata;
      beat_last <= frm_tlast;
      beat_user <= frm_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (frm_tready) begin
      beat_valid <= frm_tvalid;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  // CLASSIFICATION
  logic is_label;

  assign is_label = ~beat_user[0];

  // Labels accepted before the clk_frm side saw a clk_mod reset are dropped
  // with the rest of the store.
  assign label_valid = beat_valid & is_label & ~mod_reset_seen;
  assign label_data = beat_data;
  assign label_slot = beat_user[2:1];
  assign label_flag = beat_user[3];

  assign config_valid = beat_valid & ~is_label;
  assign config_data = beat_data;
  assign config_last = beat_last;

  assign beat_taken = beat_valid & (is_label | config_ready);

  // READY
  // A beat may be on the port in this cycle whenever frm_tready is high, and
  // its type is not known until it is in the port flops, so it is counted as
  // a label word.
  logic                       beat_stalled;
  logic                       last_in_check;
  logic [STORE_PTR_WIDTH:0]   words_committed;      // one bit wider, so a pointer glitch never wraps it
  logic                       store_room;
  logic                       ready_next;

  assign beat_stalled = beat_valid & ~beat_taken;
  assign last_in_check = config_valid & config_last;
  assign words_committed = {1'b0, store_used} + (STORE_PTR_WIDTH+1)'(label_valid) + (STORE_PTR_WIDTH+1)'(frm_tready);
  assign store_room = words_committed < (STORE_PTR_WIDTH+1)'(STORE_WORDS);
  assign ready_next = ~mod_reset_seen & ~beat_stalled & ~last_in_check & buffer_free_next & store_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      frm_tready <= 1'b0;
    end else begin
      frm_tready <= ready_next;
    end
  end

endmodule
