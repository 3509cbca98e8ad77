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

  assign scan_out_mod = '0;
  assign scan_out_frm = '0;

endmodule
