// Tap store, roll-off copy into the idle filter bank, and the bank in force.
module cfr_tap_loader (
  input  logic        clk,
  input  logic        rst,

  // CONTROL PACKET
  input  logic        copy_start,
  input  logic [2:0]  copy_roll_off,
  input  logic [15:0] copy_threshold,
  output logic        copy_done,            // the idle bank holds the requested set
  input  logic        bank_switch,
  output logic        bank,                 // bank of the next symbol taken

  // TAPS PACKET WRITES
  input  logic        tap_write_valid,
  input  logic [5:0]  tap_write_address,
  input  logic [27:0] tap_write_data,       // one cycle after tap_write_valid, from the points store's data flops
  output logic        tap_write_ready,

  // TAP LOAD BUS
  output logic        tap_load_valid,
  output logic        tap_load_bank,
  output logic [4:0]  tap_load_index,
  output logic [15:0] tap_load_data,
  input  logic        final_bank_valid,
  input  logic        final_bank
);

  // REGISTERS
  logic [2:0]  roll_off;
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      roll_off <= 3'd0;
      threshold <= 16'hFFFF;
    end else if (copy_start) begin
      roll_off <= copy_roll_off;
      threshold <= copy_threshold;
    end
  end

  // BANK IN FORCE
  // The idle bank is free again once the final filter, the last of the three,
  // reports an output computed with the bank in force.
  logic bank_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
      bank_free <= 1'b1;
    end else if (bank_switch) begin
      bank <= ~bank;
      bank_free <= 1'b0;
    end else if (final_bank_valid && final_bank == bank) begin
      bank_free <= 1'b1;
    end
  end

  // COPY SEQUENCE
  // One store word is read every second step and gives two taps, one per step
  // on the bus. Step 19 carries the threshold.
  logic       copy_wanted;
  logic       copy_busy;
  logic [4:0] step;
  logic       copy_begin;
  logic       copy_read;
  logic       tap_step;
  logic       last_step;

  assign copy_begin = copy_wanted & ~copy_busy & bank_free;
  assign copy_read = copy_busy & ~step[0] & (step <= 5'd14);
  assign tap_step = copy_busy & (step >= 5'd3) & (step <= 5'd18);
  assign last_step = copy_busy & (step == 5'd19);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_wanted <= 1'b0;
      copy_busy <= 1'b0;
      copy_done <= 1'b0;
      step <= 5'd0;
    end else begin
      if (copy_start) begin
        copy_wanted <= 1'b1;
      end else if (copy_begin) begin
        copy_wanted <= 1'b0;
      end

      if (copy_begin) begin
        copy_busy <= 1'b1;
      end else if (last_step) begin
        copy_busy <= 1'b0;
      end

      if (copy_busy) begin
        step <= step + 5'd1;
      end else begin
        step <= 5'd0;
      end

      if (bank_switch) begin
        copy_done <= 1'b0;
      end else if (last_step) begin
        copy_done <= 1'b1;
      end
    end
  end

  // TAP STORE
  logic [27:0] store_data;
  logic [2:0]  read_word;

  assign read_word = step[3:1];
  assign tap_write_ready = ~copy_busy;

  cfr_sram_64x28 tap_store (
    .clk        (clk),
    .enable     (copy_read | (tap_write_valid & tap_write_ready)),
    .write      (~copy_busy),
    .address    (copy_busy ? {roll_off, read_word} : tap_write_address),
    .write_data (tap_write_data),
    .read_data  (store_data)
  );

  // LOAD BUS
  // Word w is read at step 2w, so its taps are on the read register at steps
  // 2w + 3 and 2w + 4. Tap 2w is in the lower half, tap 2w + 1 in the upper.
  logic [3:0]  tap_index;
  logic [13:0] tap_value;

  assign tap_index = 4'(step - 5'd3);
  assign tap_value = tap_index[0] ? store_data[27:14] : store_data[13:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_load_valid <= 1'b0;
    end else begin
      tap_load_valid <= tap_step | last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_step || last_step) begin
      tap_load_bank <= ~bank;
      tap_load_index <= last_step ? 5'd16 : {1'b0, tap_index};
      tap_load_data <= last_step ? threshold : {{2{tap_value[13]}}, tap_value};
    end
  end

endmodule
