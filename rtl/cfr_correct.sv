// Subtract the projected clip error from its symbol and report it for the centroid sums.
module cfr_correct
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    gate_rst,  // copy of rst for the clock-gate enables
  input  logic                    scan_en,

  // PROJECTED ERRORS
  input  logic                    proj_valid,
  input  logic [SAMPLE_WIDTH-1:0] proj_i,
  input  logic [SAMPLE_WIDTH-1:0] proj_q,
  input  logic [SAMPLE_WIDTH-1:0] proj_centre_i,
  input  logic [SAMPLE_WIDTH-1:0] proj_centre_q,
  input  logic [SIDE_WIDTH-1:0]   proj_centre_side,

  // TO CENTROID
  output logic                    pe_valid,
  output logic [SAMPLE_WIDTH-1:0] pe_i,
  output logic [SAMPLE_WIDTH-1:0] pe_q,
  output logic [SIDE_WIDTH-1:0]   pe_side,

  // TO FINAL FILTER
  output logic                    corrected_valid,
  output logic [SAMPLE_WIDTH-1:0] corrected_i,
  output logic [SAMPLE_WIDTH-1:0] corrected_q,
  output logic [SIDE_WIDTH-1:0]   corrected_side
);

  function automatic logic [SAMPLE_WIDTH-1:0] subtract(input logic [SAMPLE_WIDTH-1:0] symbol,
                                                       input logic [SAMPLE_WIDTH-1:0] error);
    logic [SAMPLE_WIDTH:0] difference;
    difference = {symbol[SAMPLE_WIDTH-1], symbol} - {error[SAMPLE_WIDTH-1], error};
    if (difference[SAMPLE_WIDTH] == difference[SAMPLE_WIDTH-1]) begin
      return difference[SAMPLE_WIDTH-1:0];
    end
    return difference[SAMPLE_WIDTH] ? {1'b1, {(SAMPLE_WIDTH-1){1'b0}}} : {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
  endfunction

  logic fill;
  logic output_clk;

  assign fill = proj_centre_side[SIDE_FILL];

  cfr_clock_gate output_gate (
    .clk         (clk),
    .enable      (proj_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pe_valid <= 1'b0;
    end else begin
      pe_valid <= proj_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      pe_i <= '0;
      pe_q <= '0;
      pe_side <= '0;
      corrected_i <= '0;
      corrected_q <= '0;
    end else begin
      pe_i <= proj_i;
      pe_q <= proj_q;
      pe_side <= proj_centre_side;
      corrected_i <= fill ? '0 : subtract(proj_centre_i, proj_i);
      corrected_q <= fill ? '0 : subtract(proj_centre_q, proj_q);
    end
  end

  // The final filter takes the same valid and side flops as the centroid.
  assign corrected_valid = pe_valid;
  assign corrected_side = pe_side;

endmodule
