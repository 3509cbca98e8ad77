// Fold length and blend order probe, bound into the patched design by run.sh.
module fold_probe (
  input logic clk,
  input logic swap,                        // block_swap_pulse, the cycle after an accept
  input logic fold_start,
  input logic last_write,
  input logic blend_pending,
  input logic write_taken
);

  longint cycle = 0;
  longint swap_cycle = -1;
  longint start_cycle = -1;
  longint end_cycle = -1;
  logic   ended = 1'b0;                    // a fold has ended and no swap has followed yet

  always @(posedge clk) begin
    cycle++;

    if (swap) begin
      if (ended) begin
        $display("PROBE next swap %0d cycles after the fold's last write", cycle - end_cycle);
      end
      ended = 1'b0;
      swap_cycle = cycle;
    end

    if (fold_start) begin
      start_cycle = cycle;
    end

    if (last_write && start_cycle >= 0 && swap_cycle >= 0) begin
      $display("PROBE fold %0d cycles from fold_start, %0d from the swap", cycle - start_cycle + 1,
               cycle - swap_cycle + 1);
      end_cycle = cycle;
      ended = 1'b1;
    end

    // The store must never take out_data in the cycle before its blend is written.
    if (write_taken && blend_pending) begin
      $display("PROBE FAIL a shadow write was taken while its blend was pending (cycle %0d)", cycle);
    end
  end

endmodule
