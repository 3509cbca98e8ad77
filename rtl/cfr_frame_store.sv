// Two-clock label FIFO over two register files with sideband flops and a prefetched head word.
module cfr_frame_store
  import cfr_pkg::*;
(
  // CLK_FRM SIDE
  input  logic                       frm_clk,
  input  logic                       frm_rst,
  input  logic                       frm_gate_rst,  // copy of frm_rst for the clock-gate enables
  input  logic                       write_valid,
  input  logic [63:0]                write_data,
  input  logic [1:0]                 write_slot,
  input  logic                       write_flag,
  output logic [STORE_PTR_WIDTH-1:0] write_pointer,
  output logic [STORE_PTR_WIDTH-1:0] store_used,
  output logic                       mod_reset_seen,

  // CLK_MOD SIDE
  input  logic                       mod_clk,
  input  logic                       mod_rst,
  input  logic                       mod_gate_rst,  // copy of mod_rst for the clock-gate enables
  input  logic                       scan_en,
  output logic                       head_valid,
  output logic [63:0]                head_labels,
  output logic [1:0]                 head_slot,
  output logic                       head_flag,
  input  logic                       head_pop,
  output logic [STORE_PTR_WIDTH-1:0] read_pointer,
  output logic                       frm_reset_seen
);

  localparam int W = STORE_PTR_WIDTH;

  function automatic logic [W-1:0] to_gray(input logic [W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [W-1:0] from_gray(input logic [W-1:0] value);
    logic [W-1:0] result;
    result[W-1] = value[W-1];
    for (int i = W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // RESET STATE CROSSINGS
  // The clk_frm view starts in reset, so frm_tready waits until the clk_mod
  // side is seen out of reset.
  cfr_sync #(
    .RESET_VALUE (1'b1)
  ) mod_reset_sync (
    .clk (frm_clk),
    .rst (frm_rst),
    .d   (mod_rst),
    .q   (mod_reset_seen)
  );

  cfr_sync frm_reset_sync (
    .clk (mod_clk),
    .rst (mod_rst),
    .d   (frm_rst),
    .q   (frm_reset_seen)
  );

  // WRITE POINTER
  logic [W-1:0] write_gray;

  always_ff @(posedge frm_clk) begin
    if (frm_rst || mod_reset_seen) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + W'(1);
    end
  end

  // The Gray pointer trails the issue pointer by one cycle, so a word is
  // published on the edge that writes it into the macro behind the wrapper's
  // request flops.
  always_ff @(posedge frm_clk) begin
    if (frm_rst) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_pointer);
    end
  end

  // READ POINTER SEEN FROM CLK_FRM
  logic [W-1:0] read_gray;
  logic [W-1:0] read_gray_seen;
  logic [W-1:0] read_pointer_seen;

  cfr_sync #(
    .WIDTH (W)
  ) read_pointer_sync (
    .clk (frm_clk),
    .rst (frm_rst),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_ff @(posedge frm_clk) begin
    if (frm_rst) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_seen);
    end
  end

  assign store_used = write_pointer - read_pointer_seen;

  // SIDEBAND FLOPS
  logic       sideband_clk;
  logic [STORE_WORDS-1:0][2:0] sideband;       // {slot, flag} per word

  cfr_clock_gate sideband_gate (
    .clk         (frm_clk),
    .enable      (write_valid | frm_gate_rst),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    if (write_valid) begin
      sideband[write_pointer[7:0]] <= {write_slot, write_flag};
    end
  end

  // WRITE POINTER SEEN FROM CLK_MOD
  logic [W-1:0] write_gray_seen;
  logic [W-1:0] write_pointer_seen;

  cfr_sync #(
    .WIDTH (W)
  ) write_pointer_sync (
    .clk (mod_clk),
    .rst (mod_rst),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // This register puts the pointer one stage behind frm_reset_seen, so the
  // jump to zero at a clk_frm reset is never taken for new words.
  always_ff @(posedge mod_clk) begin
    if (mod_rst) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_seen);
    end
  end

  // READ REQUESTS
  logic         drop;
  logic [W-1:0] issue_pointer;
  logic [W-1:0] load_pointer;
  logic [W-1:0] words_fetched;
  logic         issue;
  logic [2:0]   read_stage;
  logic         parked;
  logic         word_ready;
  logic         head_load;
  logic         head_present;

  assign drop = mod_rst | frm_reset_seen;
  assign words_fetched = issue_pointer - read_pointer;
  assign issue = ~drop & (issue_pointer != write_pointer_seen) & (words_fetched < W'(2));

  always_ff @(posedge mod_clk) begin
    if (drop) begin
      issue_pointer <= '0;
      read_stage <= '0;
    end else begin
      issue_pointer <= issue_pointer + W'(issue);
      read_stage <= {read_stage[1:0], issue};
    end
  end

  // REGISTER FILES
  // Both files see the same address and data, so one set of request flops feeds the two macros.
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [6:0]  read_address_q;
  logic [63:0] lower_data;
  logic [63:0] upper_data;

  always_ff @(posedge frm_clk) begin
    write_address_q <= write_pointer[6:0];
    write_data_q <= write_data;
  end

  always_ff @(posedge mod_clk) begin
    read_address_q <= issue_pointer[6:0];
  end

  cfr_regfile_128x64 lower (
    .write_clk     (frm_clk),
    .write_enable  (write_valid & ~write_pointer[7]),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_clk      (mod_clk),
    .read_enable   (issue & ~issue_pointer[7]),
    .read_address  (read_address_q),
    .read_data     (lower_data)
  );

  cfr_regfile_128x64 upper (
    .write_clk     (frm_clk),
    .write_enable  (write_valid & write_pointer[7]),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_clk      (mod_clk),
    .read_enable   (issue & issue_pointer[7]),
    .read_address  (read_address_q),
    .read_data     (upper_data)
  );

  // HEAD WORD
  // A word that arrives while the head is full stays in its wrapper's read
  // register, which holds it because no further read is issued until a pop.
  assign word_ready = read_stage[2] | parked;
  assign head_load = word_ready & (~head_present | head_pop);

  always_ff @(posedge mod_clk) begin
    if (drop) begin
      parked <= 1'b0;
      head_present <= 1'b0;
      load_pointer <= '0;
      read_pointer <= '0;
    end else begin
      parked <= word_ready & ~head_load;
      head_present <= head_load | (head_present & ~head_pop);
      load_pointer <= load_pointer + W'(head_load);
      read_pointer <= read_pointer + W'(head_pop);
    end
  end

  logic head_clk;

  cfr_clock_gate head_gate (
    .clk         (mod_clk),
    .enable      (head_load | mod_gate_rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_labels <= load_pointer[7] ? upper_data : lower_data;
      {head_slot, head_flag} <= sideband[load_pointer[7:0]];
    end
  end

  assign head_valid = head_present & ~frm_reset_seen;

  // READ POINTER TO CLK_FRM
  always_ff @(posedge mod_clk) begin
    if (mod_rst) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
    end
  end

endmodule
