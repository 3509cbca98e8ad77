// One label or one fill symbol per strobe, with the bank and adaptation enable in force.
module cfr_symbol_source (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_rst,  // copy of rst for the clock-gate enables
  input  logic        scan_en,
  input  logic        strobe_trunk,

  // HEAD WORD
  input  logic        head_valid,
  input  logic [63:0] head_labels,
  input  logic [1:0]  head_slot,
  input  logic        head_flag,
  output logic        head_pop,

  // SETTINGS IN FORCE
  input  logic        fence_hold,
  input  logic        bank,
  input  logic        adapt_en,

  // SYMBOLS
  output logic        sym_valid,
  output logic        sym_fill,
  output logic [7:0]  sym_label,
  output logic [1:0]  sym_slot,
  output logic        sym_flag,
  output logic        sym_bank,
  output logic        sym_adapt,
  output logic        underflow_pulse
);

  // STROBE
  logic take;
  logic label_ready;
  logic take_label;
  logic [2:0] position;

  // sym_valid is set exactly when a strobe was taken, so it doubles as the taken flag.
  assign take = strobe_trunk & ~sym_valid;
  assign label_ready = head_valid & ~fence_hold;
  assign take_label = take & label_ready;
  assign head_pop = take_label & (position == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'd0;
      sym_valid <= 1'b0;
      underflow_pulse <= 1'b0;
    end else begin
      if (!head_valid) begin
        position <= 3'd0;
      end else if (take_label) begin
        position <= position + 3'd1;
      end
      sym_valid <= take;
      underflow_pulse <= take & ~label_ready;
    end
  end

  // SYMBOL REGISTERS
  logic symbol_clk;

  cfr_clock_gate symbol_gate (
    .clk         (clk),
    .enable      (take | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (rst) begin
      sym_fill <= 1'b0;
      sym_label <= 8'd0;
      sym_slot <= 2'd0;
      sym_flag <= 1'b0;
      sym_bank <= 1'b0;
      sym_adapt <= 1'b0;
    end else begin
      sym_fill <= ~label_ready;
      sym_label <= label_ready ? head_labels[8*position +: 8] : 8'd0;
      sym_slot <= label_ready ? head_slot : 2'd0;
      sym_flag <= label_ready & head_flag & (position == 3'd0);
      sym_bank <= bank;
      sym_adapt <= adapt_en;
    end
  end

endmodule
