bind goldenrod_cfr fold_probe probe (
  .clk           (clk_mod),
  .swap          (block_swap_pulse),
  .fold_start    (fold_start),
  .last_write    (u_fold.last_write),
`ifdef ONE_CYCLE_MERGE
  .blend_pending (1'b0),
`else
  .blend_pending (u_fold.blend_pending),
`endif
  .write_taken   (fold_cor_request & fold_cor_write & fold_cor_taken)
);
