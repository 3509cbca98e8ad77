// Ideal point and ring of each symbol from the points store.
module cfr_mapper
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   gate_rst,  // copy of rst for the clock-gate enables
  input  logic                   scan_en,

  // SYMBOLS
  input  logic                   sym_valid,
  input  logic                   sym_fill,
  input  logic [7:0]             sym_label,
  input  logic [1:0]             sym_slot,
  input  logic                   sym_bank,
  input  logic                   sym_adapt,
  input  logic                   block_start,

  // CONFIGURATION
  input  logic                   pts_wr_valid,
  input  logic [7:0]             pts_wr_addr,
  input  logic [127:0]           pts_wr_data,
  output logic [27:0]            tap_write_data,   // pts_wr_data[27:0] one cycle later, for the tap store
  output logic                   pts_wr_ready,
  output logic                   pts_idle,

  // MAPPED SYMBOLS
  output logic                   map_valid,
  output logic                   map_fill,
  output logic                   map_start,
  output logic                   map_bank,
  output logic                   map_adapt,
  output logic [POINT_WIDTH-1:0] map_i,
  output logic [POINT_WIDTH-1:0] map_q,
  output logic [RING_WIDTH-1:0]  map_ring,
  output logic                   map_label_busy    // a label is between its take and the context stage
);

  // STAGE VALIDS
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= sym_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  cfr_clock_gate clock_gate (
    .clk         (clk),
    .enable      (sym_valid | stage1_valid | stage2_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // POINTS STORE
  logic label_read;
  logic [127:0] points_word;

  assign label_read = sym_valid & ~sym_fill;
  assign pts_wr_ready = pts_wr_valid & ~label_read;
  assign pts_idle = ~label_read;

  // The tap store is written from the same configuration word, so it takes its write data from
  // this store's data flops instead of a second copy of them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] points_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tap_write_data = points_write_data[27:0];

  cfr_sram_256x128 points_store (
    .clk             (clk),
    .enable          (label_read | pts_wr_valid),
    .write           (~label_read),
    .address         (label_read ? sym_label : pts_wr_addr),
    .write_data      (pts_wr_data),
    .write_data_held (points_write_data),
    .read_data       (points_word)
  );

  // SIDE BITS
  logic       stage1_fill;
  logic [1:0] stage1_slot;
  logic       stage1_bank;
  logic       stage1_adapt;
  logic       stage2_fill;
  logic [1:0] stage2_slot;
  logic       stage2_bank;
  logic       stage2_adapt;
  logic       stage2_start;
  logic       stage3_fill;
  logic [1:0] stage3_slot;
  logic       stage3_bank;
  logic       stage3_adapt;
  logic       stage3_start;

  always_ff @(posedge gated_clk) begin
    if (sym_valid) begin
      stage1_fill <= sym_fill;
      stage1_slot <= sym_slot;
      stage1_bank <= sym_bank;
      stage1_adapt <= sym_adapt;
    end
    if (stage1_valid) begin
      stage2_fill <= stage1_fill;
      stage2_slot <= stage1_slot;
      stage2_bank <= stage1_bank;
      stage2_adapt <= stage1_adapt;
      stage2_start <= block_start;
    end
    if (stage2_valid) begin
      stage3_fill <= stage2_fill;
      stage3_slot <= stage2_slot;
      stage3_bank <= stage2_bank;
      stage3_adapt <= stage2_adapt;
      stage3_start <= stage2_start;
    end
  end

  // LANE SELECT
  // Bit 31 of a lane is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lane;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lane = points_word[32 * stage3_slot +: 32];

  assign map_valid = stage3_valid;
  assign map_fill = stage3_fill;
  assign map_start = stage3_start;
  assign map_bank = stage3_bank;
  assign map_adapt = stage3_adapt;
  assign map_i = stage3_fill ? '0 : lane[13:0];
  assign map_q = stage3_fill ? '0 : lane[27:14];
  assign map_ring = stage3_fill ? '0 : lane[30:28];

  assign map_label_busy = label_read
                        | (stage1_valid & ~stage1_fill)
                        | (stage2_valid & ~stage2_fill)
                        | (stage3_valid & ~stage3_fill);

endmodule
