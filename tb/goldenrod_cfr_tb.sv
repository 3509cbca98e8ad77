// Self-checking top-level testbench of goldenrod_cfr, run once per case folder.
module goldenrod_cfr_tb;

  import cfr_pkg::*;

  // CASE FILES
  localparam int FRM_DEPTH = 1 << 18;
  localparam int MOD_DEPTH = 1 << 18;
  localparam int EXP_DEPTH = 1 << 20;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_FRM_BARRIER = 8'h03;
  localparam logic [7:0] OP_FRM_RESET = 8'h04;
  localparam logic [7:0] OP_STROBES = 8'h11;
  localparam logic [7:0] OP_IDLE = 8'h12;
  localparam logic [7:0] OP_MOD_BARRIER = 8'h13;
  localparam logic [7:0] OP_MOD_RESET = 8'h14;
  localparam logic [7:0] OP_WINDOW_START = 8'h15;
  localparam logic [7:0] OP_WINDOW_END = 8'h16;
  localparam logic [7:0] OP_END = 8'hff;

  localparam logic [3:0] KIND_SAMPLE = 4'h0;
  localparam logic [3:0] KIND_MOD_RESET = 4'h1;
  localparam logic [3:0] KIND_FRM_RESET = 4'h2;
  localparam logic [3:0] KIND_END = 4'hf;

  // Entries are preset to values that no file holds, so a missing file or line shows.
  localparam logic [7:0] OP_UNWRITTEN = 8'h00;
  localparam logic [3:0] KIND_UNWRITTEN = 4'he;

  // PROTOCOL
  localparam int RESET_MINIMUM = 16;
  localparam int RESET_DEPTH = 4;           // port flop, two stages, then the reset edge
  localparam int UNDERFLOW_DELAY = 4;
  localparam int SETTLE_SYMBOLS = 3 * SPAN / 2 + 1;
  localparam longint FULL_RATE_SPACING = 2;
  localparam int HISTORY = 1024;            // taken symbols kept per epoch

  // The clk_mod reset state reaches frm_tready through a synchronizer, so frm_tready may stay
  // high for this many clk_frm cycles after rst_mod_n falls, the one it falls in included.
  localparam int READY_FALL_CYCLES = 5;

  // RUN CONTROL
  localparam int DRAIN_CYCLES = 400;
  localparam int STALL_LIMIT = 20000;
  localparam int PRINT_LIMIT = 20;
  localparam real NEVER = 1.0e30;

  // DESIGN PORTS
  logic                    clk_mod;
  logic                    clk_frm;
  logic                    rst_mod_n;
  logic                    rst_frm_n;
  logic [63:0]             frm_tdata;
  logic                    frm_tvalid;
  logic                    frm_tready;
  logic                    frm_tlast;
  logic [3:0]              frm_tuser;
  logic                    sym_strobe;
  logic [SAMPLE_WIDTH-1:0] smp_i;
  logic [SAMPLE_WIDTH-1:0] smp_q;
  logic                    smp_valid;
  logic                    sts_cfg_error;
  logic                    sts_underflow;
  logic                    sts_block_swap;
  logic                    sts_fold_overrun;
  logic                    scan_en;
  logic [MOD_CHAINS-1:0]   scan_in_mod;
  logic [MOD_CHAINS-1:0]   scan_out_mod;
  logic [FRM_CHAINS-1:0]   scan_in_frm;
  logic [FRM_CHAINS-1:0]   scan_out_frm;

  goldenrod_cfr dut (
    .clk_mod          (clk_mod),
    .clk_frm          (clk_frm),
    .rst_mod_n        (rst_mod_n),
    .rst_frm_n        (rst_frm_n),
    .frm_tdata        (frm_tdata),
    .frm_tvalid       (frm_tvalid),
    .frm_tready       (frm_tready),
    .frm_tlast        (frm_tlast),
    .frm_tuser        (frm_tuser),
    .sym_strobe       (sym_strobe),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .sts_cfg_error    (sts_cfg_error),
    .sts_underflow    (sts_underflow),
    .sts_block_swap   (sts_block_swap),
    .sts_fold_overrun (sts_fold_overrun),
    .scan_en          (scan_en),
    .scan_in_mod      (scan_in_mod),
    .scan_out_mod     (scan_out_mod),
    .scan_in_frm      (scan_in_frm),
    .scan_out_frm     (scan_out_frm)
  );

  // RUN SETTINGS
  string test_name;
  string case_folder;
  real   mod_period_ns;
  real   frm_period_ns;
  real   frm_phase_ns;
  real   time_limit_ns;

  // CASE CONTENTS
  logic [95:0] frm_records [FRM_DEPTH];
  logic [95:0] mod_records [MOD_DEPTH];
  logic [47:0] expected [EXP_DEPTH];
  logic [32:0] expected_pulses [4];         // bit 32 stays set for a missing line
  int          frm_length;
  int          mod_length;
  int          mod_resets;
  longint      frm_timed_cycles;            // cycles that the records themselves take
  longint      mod_timed_cycles;
  int          frm_barrier_list [$];
  int          mod_barrier_list [$];
  bit          mod_first_reset_marked;
  int          expected_checked;

  // STREAM STATE
  int  frm_record;
  int  mod_record;
  int  frm_barrier;
  int  mod_barrier;
  bit  frm_waiting;
  bit  mod_waiting;
  bit  frm_done;
  bit  mod_done;
  bit  frm_transfer;                        // a beat went in at the last clk_frm edge
  bit  mod_release_marked;
  bit  window_open;
  bit  window_seen;

  // CLK_MOD MONITOR
  longint     mod_cycle;
  logic [4:0] mod_port_history;             // bit j: rst_mod_n j cycles ago
  bit         mod_logic_reset;
  real        mod_port_fall_ns;             // latest fall of rst_mod_n
  real        mod_reset_enter_ns;
  real        mod_reset_leave_ns;
  bit         strobe_taken_last;
  int         epoch;
  int         taken_count;                  // symbols taken in this epoch
  int         classified_count;             // of them, known as label or fill
  int         sample_count;                 // samples seen in this epoch
  longint     last_sample_cycle;
  longint     strobe_cycle [HISTORY];
  bit         strobe_fill [HISTORY];
  bit         strobe_in_window [HISTORY];
  bit         pending_taken [8];            // taken strobes awaiting their sts_underflow cycle
  int         pending_index [8];
  real        pending_start_ns [8];
  bit         swap_last;
  bit         overrun_last;
  int         stall_cycles;

  // CLK_FRM MONITOR
  longint     frm_cycle;
  logic [4:0] frm_port_history;

  // FRM RESET ALIGNMENT
  real frm_release_ns;                      // latest rise of rst_frm_n
  real label_start_ns;                      // latest label strobe
  int  first_label_epoch [$];               // first label symbols after a clk_frm reset
  int  first_label_index [$];
  int  alignments_owed;                     // markers passed whose first label has not come

  // SAMPLE CHECKER
  int exp_index;
  int samples_compared;
  int samples_unchecked;
  int samples_skipped;
  int samples_discarded;
  int samples_unexpected;
  int mismatches;

  // TOTALS
  int pulses [4];                           // cfg_error, underflow, block_swap, fold_overrun
  int beats_accepted;
  int total_taken;
  int total_fill;
  int total_samples;
  int error_count;

  // LATENCY
  int     full_rate_count;                  // symbols whose latency was measured
  longint full_rate_latency;

  // WINDOW FIGURES
  longint window_cycles;
  longint window_samples;
  longint window_labels;
  longint window_fills;
  int     latency_count;
  longint latency_min;
  longint latency_max;

  // REPORTING
  function automatic void fail(input string text);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end else if (error_count == PRINT_LIMIT + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic string pulse_name(input int which);
    case (which)
      0: return "sts_cfg_error";
      1: return "sts_underflow";
      2: return "sts_block_swap";
      default: return "sts_fold_overrun";
    endcase
  endfunction

  function automatic void print_summary();
    $display("SUMMARY test=%s", test_name);
    $display("SUMMARY samples: %0d seen, %0d compared, %0d mismatches, %0d not compared, %0d skipped at resets, %0d discarded for alignment, %0d unexpected",
             total_samples, samples_compared, mismatches, samples_unchecked, samples_skipped, samples_discarded, samples_unexpected);
    $display("SUMMARY symbols: %0d taken, %0d fill, %0d at the full rate with a latency of %0d cycles; beats accepted: %0d",
             total_taken, total_fill, full_rate_count, full_rate_latency, beats_accepted);
    for (int which = 0; which < 4; which++) begin
      if (expected_pulses[which][31:0] == 32'hffff_ffff) begin
        $display("SUMMARY pulses: %s %0d (not checked)", pulse_name(which), pulses[which]);
      end else begin
        $display("SUMMARY pulses: %s %0d (expected %0d)", pulse_name(which), pulses[which], expected_pulses[which][31:0]);
      end
    end
  endfunction

  function automatic void finish_run();
    print_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void abort_run(input string text);
    fail(text);
    $display("SUMMARY aborted in frm.hex record %0d and mod.hex record %0d", frm_record, mod_record);
    finish_run();
  endfunction

  // CASE LOADING
  function automatic logic [3:0] kind_of(input int index);
    return expected[index][47:44];
  endfunction

  function automatic void check_frm_stream();
    int     index;
    logic [7:0] opcode;
    frm_timed_cycles = 0;
    for (index = 0; index < FRM_DEPTH; index++) begin
      opcode = frm_records[index][95:88];
      if (opcode == OP_END) begin
        break;
      end
      if (opcode == OP_UNWRITTEN) begin
        fail($sformatf("frm.hex is missing or ends at record %0d without an END record", index));
        break;
      end
      case (opcode)
        OP_BEAT: frm_timed_cycles += 1;
        OP_GAP: frm_timed_cycles += longint'(frm_records[index][31:0]);
        OP_FRM_BARRIER: frm_barrier_list.push_back(int'(frm_records[index][31:0]));
        OP_FRM_RESET: begin
          frm_timed_cycles += longint'(frm_records[index][31:0]);
          if (frm_records[index][31:0] < RESET_MINIMUM) begin
            fail($sformatf("frm.hex record %0d holds rst_frm_n low for %0d cycles, below the minimum of %0d",
                           index, frm_records[index][31:0], RESET_MINIMUM));
          end
        end
        default: begin
          fail($sformatf("frm.hex record %0d has the unknown opcode %02h", index, opcode));
          break;
        end
      endcase
    end
    if (index == FRM_DEPTH) begin
      fail("frm.hex has no END record within the records the bench holds");
    end
    frm_length = index;
  endfunction

  function automatic void check_mod_stream();
    int     index;
    logic [7:0] opcode;
    mod_timed_cycles = 0;
    mod_resets = 0;
    for (index = 0; index < MOD_DEPTH; index++) begin
      opcode = mod_records[index][95:88];
      if (opcode == OP_END) begin
        break;
      end
      if (opcode == OP_UNWRITTEN) begin
        fail($sformatf("mod.hex is missing or ends at record %0d without an END record", index));
        break;
      end
      case (opcode)
        OP_STROBES: begin
          mod_timed_cycles += longint'(mod_records[index][63:32]) * longint'(mod_records[index][31:0]);
          if (mod_records[index][31:0] == 0) begin
            fail($sformatf("mod.hex record %0d has a strobe spacing of zero", index));
          end
        end
        OP_IDLE: mod_timed_cycles += longint'(mod_records[index][31:0]);
        OP_MOD_BARRIER: mod_barrier_list.push_back(int'(mod_records[index][31:0]));
        OP_MOD_RESET: begin
          mod_resets++;
          mod_timed_cycles += longint'(mod_records[index][31:0]);
          if (mod_records[index][31:0] < RESET_MINIMUM) begin
            fail($sformatf("mod.hex record %0d holds rst_mod_n low for %0d cycles, below the minimum of %0d",
                           index, mod_records[index][31:0], RESET_MINIMUM));
          end
        end
        OP_WINDOW_START, OP_WINDOW_END: ;
        default: begin
          fail($sformatf("mod.hex record %0d has the unknown opcode %02h", index, opcode));
          break;
        end
      endcase
    end
    if (index == MOD_DEPTH) begin
      fail("mod.hex has no END record within the records the bench holds");
    end
    mod_length = index;
  endfunction

  function automatic void load_case();
    int     mod_markers;
    int     index;

    for (index = 0; index < FRM_DEPTH; index++) begin
      frm_records[index] = {OP_UNWRITTEN, 88'd0};
    end
    for (index = 0; index < MOD_DEPTH; index++) begin
      mod_records[index] = {OP_UNWRITTEN, 88'd0};
    end
    for (index = 0; index < EXP_DEPTH; index++) begin
      expected[index] = {KIND_UNWRITTEN, 44'd0};
    end
    for (index = 0; index < 4; index++) begin
      expected_pulses[index] = {1'b1, 32'd0};
    end

    $readmemh({case_folder, "/frm.hex"}, frm_records);
    $readmemh({case_folder, "/mod.hex"}, mod_records);
    $readmemh({case_folder, "/exp.hex"}, expected);
    $readmemh({case_folder, "/counts.hex"}, expected_pulses);

    check_frm_stream();
    check_mod_stream();
    if (frm_barrier_list.size() != mod_barrier_list.size()) begin
      fail($sformatf("frm.hex has %0d barriers and mod.hex %0d", frm_barrier_list.size(), mod_barrier_list.size()));
    end else begin
      for (index = 0; index < frm_barrier_list.size(); index++) begin
        if (frm_barrier_list[index] != mod_barrier_list[index]) begin
          fail($sformatf("barrier %0d of frm.hex is %0d, of mod.hex %0d", index, frm_barrier_list[index], mod_barrier_list[index]));
        end else if (index > 0 && frm_barrier_list[index] <= frm_barrier_list[index-1]) begin
          fail($sformatf("barrier %0d follows barrier %0d, but barriers must increase", frm_barrier_list[index], frm_barrier_list[index-1]));
        end
      end
    end

    // markers
    mod_markers = 0;
    expected_checked = 0;
    for (index = 0; index < EXP_DEPTH; index++) begin
      case (kind_of(index))
        KIND_SAMPLE: expected_checked += int'(expected[index][40]);
        KIND_MOD_RESET: mod_markers++;
        KIND_FRM_RESET: ;
        KIND_END: break;
        KIND_UNWRITTEN: begin
          fail($sformatf("exp.hex is missing or ends at line %0d without its end line", index + 1));
          break;
        end
        default: begin
          fail($sformatf("exp.hex line %0d has the unknown kind %0h", index + 1, kind_of(index)));
          break;
        end
      endcase
    end
    if (index == EXP_DEPTH) begin
      fail("exp.hex has no end line within the lines the bench holds");
    end
    for (index = 0; index < 4; index++) begin
      if (expected_pulses[index][32]) begin
        fail($sformatf("counts.hex is missing or has no line %0d", index + 1));
      end
    end

    // Only a RESET that opens its stream may go without a marker, since no sample is pending then.
    mod_first_reset_marked = 1'b1;
    if (mod_markers == mod_resets - 1 && mod_records[0][95:88] == OP_MOD_RESET) begin
      mod_first_reset_marked = 1'b0;
    end else if (mod_markers != mod_resets) begin
      fail($sformatf("exp.hex has %0d clk_mod reset markers for %0d RESET records in mod.hex", mod_markers, mod_resets));
    end

    // Both streams together bound the run, with room for every wait.
    time_limit_ns = 2.0 * (real'(mod_timed_cycles) * mod_period_ns + real'(frm_timed_cycles) * frm_period_ns) + 200000.0;

    $display("SUMMARY case %s: %0d frm records, %0d mod records, %0d checked samples",
             case_folder, frm_length, mod_length, expected_checked);
    if (error_count > 0) begin
      abort_run("the case does not load");
    end
  endfunction

  // SAMPLE CHECKER
  function automatic void consume_frm_markers();
    while (kind_of(exp_index) == KIND_FRM_RESET) begin
      alignments_owed++;
      exp_index++;
    end
  endfunction

  // In-flight samples are lost at a clk_mod reset, so the entries still pending before its marker
  // are skipped, and only those marked check = 0 may be.
  function automatic void skip_to_mod_marker();
    forever begin
      if (kind_of(exp_index) == KIND_MOD_RESET) begin
        exp_index++;
        break;
      end
      if (kind_of(exp_index) == KIND_END) begin
        fail("clk_mod reset finds no marker left in exp.hex");
        break;
      end
      if (kind_of(exp_index) == KIND_FRM_RESET) begin
        alignments_owed++;
      end else begin
        if (expected[exp_index][40]) begin
          fail($sformatf("clk_mod reset skips exp.hex line %0d, a checked sample that never appeared", exp_index + 1));
        end
        samples_skipped++;
      end
      exp_index++;
    end
    consume_frm_markers();
  endfunction

  function automatic void check_sample(input longint cycle, input int symbol, input int phase,
                                       input logic [SAMPLE_WIDTH-1:0] sample_i, input logic [SAMPLE_WIDTH-1:0] sample_q);
    logic [47:0] entry;

    // frm reset alignment
    while (first_label_epoch.size() > 0 && (first_label_epoch[0] < epoch
           || first_label_epoch[0] == epoch && first_label_index[0] < symbol)) begin
      void'(first_label_epoch.pop_front());
      void'(first_label_index.pop_front());
    end
    if (first_label_epoch.size() > 0 && first_label_epoch[0] == epoch && first_label_index[0] == symbol && phase == 0) begin
      void'(first_label_epoch.pop_front());
      void'(first_label_index.pop_front());
      if (alignments_owed > 0) begin
        alignments_owed--;
      end
    end
    if (alignments_owed > 0) begin
      samples_discarded++;
      return;
    end

    entry = expected[exp_index];
    case (entry[47:44])
      KIND_SAMPLE: begin
        if (!entry[40]) begin
          samples_unchecked++;
        end else if ({sample_i, sample_q} !== entry[31:0]) begin
          mismatches++;
          fail($sformatf("sample mismatch in cycle %0d, symbol %0d phase %0d of epoch %0d, exp.hex line %0d: got %0d %0d (%h %h), expected %0d %0d (%h %h)",
                         cycle, symbol, phase, epoch, exp_index + 1, $signed(sample_i), $signed(sample_q), sample_i, sample_q,
                         $signed(entry[31:16]), $signed(entry[15:0]), entry[31:16], entry[15:0]));
        end else begin
          samples_compared++;
        end
        exp_index++;
        consume_frm_markers();
      end
      KIND_MOD_RESET: begin
        samples_unexpected++;
        fail($sformatf("sample in cycle %0d (symbol %0d phase %0d) comes where exp.hex line %0d expects a clk_mod reset",
                       cycle, symbol, phase, exp_index + 1));
      end
      default: begin
        samples_unexpected++;
        fail($sformatf("sample in cycle %0d (symbol %0d phase %0d) comes after the last expected one", cycle, symbol, phase));
      end
    endcase
  endfunction

  // CLK_MOD MONITOR
  // A symbol counts as taken at the full rate when the strobes from SETTLE_SYMBOLS before it
  // to SETTLE_SYMBOLS after it are all two cycles apart.
  function automatic bit at_full_rate(input int symbol);
    if (symbol < SETTLE_SYMBOLS) begin
      return 1'b0;
    end
    for (int later = symbol - SETTLE_SYMBOLS + 1; later <= symbol + SETTLE_SYMBOLS; later++) begin
      if (strobe_cycle[later % HISTORY] - strobe_cycle[(later - 1) % HISTORY] != FULL_RATE_SPACING) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void measure_latency(input longint cycle, input int symbol);
    longint latency;

    latency = cycle - strobe_cycle[symbol % HISTORY];
    if (full_rate_count == 0) begin
      full_rate_latency = latency;
    end else if (latency != full_rate_latency) begin
      fail($sformatf("symbol %0d at the full rate has a latency of %0d cycles, earlier symbols %0d",
                     symbol, latency, full_rate_latency));
    end
    full_rate_count++;

    if (strobe_in_window[symbol % HISTORY] && !strobe_fill[symbol % HISTORY]) begin
      if (latency_count == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (latency_count == 0 || latency > latency_max) begin
        latency_max = latency;
      end
      latency_count++;
    end
  endfunction

  function automatic void take_sample(input longint cycle);
    int symbol;
    int phase;

    symbol = sample_count / 2;
    phase = sample_count % 2;
    if (phase == 1 && cycle != last_sample_cycle + 1) begin
      fail($sformatf("phase 1 of symbol %0d comes in cycle %0d, phase 0 came in cycle %0d", symbol, cycle, last_sample_cycle));
    end
    if (taken_count < symbol + SETTLE_SYMBOLS + 1) begin
      fail($sformatf("sample in cycle %0d belongs to symbol %0d, but only %0d symbols were taken (at least %0d needed)",
                     cycle, symbol, taken_count, symbol + SETTLE_SYMBOLS + 1));
    end else if (phase == 0 && symbol < classified_count && at_full_rate(symbol)) begin
      measure_latency(cycle, symbol);
    end

    check_sample(cycle, symbol, phase, smp_i, smp_q);
    last_sample_cycle = cycle;
    sample_count++;
    total_samples++;
    if (window_open) begin
      window_samples++;
    end
  endfunction

  // The first label symbol taken after a clk_frm reset starts the comparison after its marker.
  function automatic void classify_symbol(input int index, input bit fill, input real start_ns);
    strobe_fill[index % HISTORY] = fill;
    classified_count++;
    total_fill += int'(fill);
    if (strobe_in_window[index % HISTORY]) begin
      if (fill) begin
        window_fills++;
      end else begin
        window_labels++;
      end
    end
    if (!fill) begin
      if (start_ns > frm_release_ns && label_start_ns < frm_release_ns) begin
        first_label_epoch.push_back(epoch);
        first_label_index.push_back(index);
      end
      label_start_ns = start_ns;
    end
  endfunction

  function automatic void start_epoch();
    if (mod_release_marked) begin
      skip_to_mod_marker();
    end
    epoch++;
    taken_count = 0;
    classified_count = 0;
    sample_count = 0;
  endfunction

  function automatic void sample_mod_cycle();
    longint cycle;
    logic   strobe;
    bit     taken;
    bit     fill;
    logic [2:0] slot;
    logic [2:0] old_slot;
    logic [3:0] status;

    cycle = mod_cycle;
    strobe = sym_strobe;
    mod_port_history = {mod_port_history[3:0], rst_mod_n};

    // reset state of the clk_mod logic, for frm_tready
    if (cycle >= longint'(RESET_DEPTH) - 1) begin
      if (!mod_port_history[3] && !mod_logic_reset) begin
        mod_reset_enter_ns = $realtime;
        mod_reset_leave_ns = NEVER;
      end
      if (mod_port_history[3] && mod_logic_reset) begin
        mod_reset_leave_ns = $realtime;
      end
      mod_logic_reset = !mod_port_history[3];
    end

    if (mod_port_history[0] && !mod_port_history[1]) begin
      start_epoch();
    end

    // outputs
    status = {smp_valid, sts_underflow, sts_block_swap, sts_fold_overrun};
    if (cycle >= longint'(RESET_DEPTH)) begin
      if (!mod_port_history[RESET_DEPTH]) begin
        if (status !== 4'b0000) begin
          fail($sformatf("clk_mod cycle %0d in reset: smp_valid %b sts_underflow %b sts_block_swap %b sts_fold_overrun %b, all must be low",
                         cycle, smp_valid, sts_underflow, sts_block_swap, sts_fold_overrun));
        end
      end else if ($isunknown(status)) begin
        fail($sformatf("clk_mod cycle %0d: smp_valid %b sts_underflow %b sts_block_swap %b sts_fold_overrun %b, not all known",
                       cycle, smp_valid, sts_underflow, sts_block_swap, sts_fold_overrun));
      end

      // underflow belongs to the strobe four cycles back
      old_slot = 3'(cycle - longint'(UNDERFLOW_DELAY));
      if (pending_taken[old_slot]) begin
        fill = sts_underflow === 1'b1;
        classify_symbol(pending_index[old_slot], fill, pending_start_ns[old_slot]);
      end else if (sts_underflow === 1'b1) begin
        fail($sformatf("sts_underflow high in clk_mod cycle %0d, but no strobe was taken in cycle %0d", cycle, cycle - longint'(UNDERFLOW_DELAY)));
      end
      if (sts_underflow === 1'b1) begin
        pulses[1]++;
      end
      if (sts_block_swap === 1'b1) begin
        pulses[2]++;
        if (swap_last) begin
          fail($sformatf("sts_block_swap high in clk_mod cycles %0d and %0d, not a one-cycle pulse", cycle - 1, cycle));
        end
      end
      if (sts_fold_overrun === 1'b1) begin
        pulses[3]++;
        if (overrun_last) begin
          fail($sformatf("sts_fold_overrun high in clk_mod cycles %0d and %0d, not a one-cycle pulse", cycle - 1, cycle));
        end
      end
      swap_last = sts_block_swap === 1'b1;
      overrun_last = sts_fold_overrun === 1'b1;

      if (smp_valid === 1'b1) begin
        take_sample(cycle);
      end
    end

    // strobe protocol
    taken = strobe === 1'b1 && mod_port_history[0] && mod_port_history[1] && !strobe_taken_last;
    strobe_taken_last = taken;
    slot = 3'(cycle);
    pending_taken[slot] = taken;
    if (taken) begin
      strobe_cycle[taken_count % HISTORY] = cycle;
      strobe_in_window[taken_count % HISTORY] = window_open;
      pending_index[slot] = taken_count;
      pending_start_ns[slot] = $realtime - mod_period_ns;
      taken_count++;
      total_taken++;
    end

    if (window_open) begin
      window_cycles++;
    end

    // watchdog
    if ((frm_waiting || frm_done) && (mod_waiting || mod_done) && !(frm_done && mod_done)) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (stall_cycles > STALL_LIMIT) begin
      abort_run($sformatf("no stream has moved for %0d clk_mod cycles (frm %s, mod %s)", STALL_LIMIT,
                          frm_done ? "ended" : "waits for frm_tready or a barrier", mod_done ? "ended" : "waits at a barrier"));
    end
    if ($realtime > time_limit_ns) begin
      abort_run($sformatf("the run is still going after %0.0f ns", time_limit_ns));
    end
  endfunction

  // CLK_FRM MONITOR
  function automatic void sample_frm_cycle();
    longint     cycle;
    real        start_ns;
    logic [1:0] status;

    cycle = frm_cycle;
    start_ns = $realtime - frm_period_ns;
    frm_port_history = {frm_port_history[3:0], rst_frm_n};
    frm_transfer = 1'b0;
    status = {frm_tready, sts_cfg_error};
    if (cycle >= longint'(RESET_DEPTH)) begin
      if (!frm_port_history[RESET_DEPTH]) begin
        if (status !== 2'b00) begin
          fail($sformatf("clk_frm cycle %0d in reset: frm_tready %b sts_cfg_error %b, both must be low",
                         cycle, frm_tready, sts_cfg_error));
        end
      end else if ($isunknown(status)) begin
        fail($sformatf("clk_frm cycle %0d: frm_tready %b sts_cfg_error %b, not both known", cycle, frm_tready, sts_cfg_error));
      end
      if (start_ns > mod_port_fall_ns + (READY_FALL_CYCLES - 1) * frm_period_ns && start_ns >= mod_reset_enter_ns
          && start_ns < mod_reset_leave_ns && frm_tready !== 1'b0) begin
        fail($sformatf("frm_tready %b in clk_frm cycle %0d while the clk_mod logic is in reset", frm_tready, cycle));
      end
      if (sts_cfg_error === 1'b1) begin
        pulses[0]++;
      end
      if (frm_tvalid && frm_tready === 1'b1) begin
        frm_transfer = 1'b1;
        beats_accepted++;
      end
    end
  endfunction

  // CLOCKS
  task automatic run_mod_clock();
    forever begin
      #(mod_period_ns / 2.0);
      if (mod_cycle >= 0) begin
        sample_mod_cycle();
      end
      mod_cycle++;
      clk_mod = 1'b1;
      #(mod_period_ns / 2.0);
      clk_mod = 1'b0;
    end
  endtask

  task automatic run_frm_clock();
    #(frm_phase_ns);
    forever begin
      #(frm_period_ns / 2.0);
      if (frm_cycle >= 0) begin
        sample_frm_cycle();
      end
      frm_cycle++;
      clk_frm = 1'b1;
      #(frm_period_ns / 2.0);
      clk_frm = 1'b0;
    end
  endtask

  // Inputs change a quarter period after the rising edge.
  task automatic next_mod_cycle();
    @(posedge clk_mod);
    #(mod_period_ns / 4.0);
  endtask

  task automatic next_frm_cycle();
    @(posedge clk_frm);
    #(frm_period_ns / 4.0);
  endtask

  // CLK_FRM STREAM
  task automatic reset_frm(input int cycles);
    rst_frm_n = 1'b0;
    frm_tvalid = 1'b0;
    repeat (cycles) begin
      next_frm_cycle();
    end
    rst_frm_n = 1'b1;
    frm_release_ns = $realtime;
  endtask

  task automatic run_frm_stream();
    logic [95:0] record;
    logic [31:0] count;

    next_frm_cycle();
    reset_frm(RESET_MINIMUM);
    for (frm_record = 0; frm_record < FRM_DEPTH; frm_record++) begin
      record = frm_records[frm_record];
      count = record[31:0];
      if (record[95:88] == OP_END) begin
        break;
      end
      case (record[95:88])
        OP_BEAT: begin
          frm_tdata = record[63:0];
          frm_tuser = record[87:84];
          frm_tlast = record[80];
          frm_tvalid = 1'b1;
          frm_waiting = 1'b1;
          do begin
            next_frm_cycle();
          end while (!frm_transfer);
          frm_waiting = 1'b0;
          frm_tvalid = 1'b0;
          frm_tdata = '0;
          frm_tuser = '0;
          frm_tlast = 1'b0;
        end
        OP_GAP: begin
          repeat (count) begin
            next_frm_cycle();
          end
        end
        OP_FRM_BARRIER: begin
          frm_barrier = int'(count);
          frm_waiting = 1'b1;
          while (mod_barrier < int'(count)) begin
            next_frm_cycle();
          end
          frm_waiting = 1'b0;
        end
        OP_FRM_RESET: begin
          reset_frm(int'(count));
        end
        default: ;
      endcase
    end
    frm_done = 1'b1;
  endtask

  // CLK_MOD STREAM
  task automatic reset_mod(input int cycles, input bit marked);
    rst_mod_n = 1'b0;
    mod_port_fall_ns = $realtime;
    sym_strobe = 1'b0;
    repeat (cycles) begin
      next_mod_cycle();
    end
    mod_release_marked = marked;
    rst_mod_n = 1'b1;
  endtask

  task automatic run_mod_stream();
    logic [95:0] record;
    logic [31:0] count;
    logic [31:0] spacing;

    next_mod_cycle();
    reset_mod(RESET_MINIMUM, 1'b0);
    for (mod_record = 0; mod_record < MOD_DEPTH; mod_record++) begin
      record = mod_records[mod_record];
      count = record[31:0];
      if (record[95:88] == OP_END) begin
        break;
      end
      case (record[95:88])
        OP_STROBES: begin
          spacing = record[31:0];
          repeat (record[63:32]) begin
            sym_strobe = 1'b1;
            next_mod_cycle();
            sym_strobe = 1'b0;
            repeat (spacing - 1) begin
              next_mod_cycle();
            end
          end
        end
        OP_IDLE: begin
          repeat (count) begin
            next_mod_cycle();
          end
        end
        OP_MOD_BARRIER: begin
          mod_barrier = int'(count);
          mod_waiting = 1'b1;
          while (frm_barrier < int'(count)) begin
            next_mod_cycle();
          end
          mod_waiting = 1'b0;
        end
        OP_MOD_RESET: begin
          reset_mod(int'(count), mod_record > 0 || mod_first_reset_marked);
        end
        OP_WINDOW_START: begin
          window_open = 1'b1;
          window_seen = 1'b1;
        end
        OP_WINDOW_END: begin
          window_open = 1'b0;
        end
        default: ;
      endcase
    end
    mod_done = 1'b1;
  endtask

  // FINAL CHECKS
  function automatic void check_totals();
    int settled;
    int missing;
    int first_missing;

    // everything the exp file still holds must be optional
    missing = 0;
    first_missing = 0;
    for (int index = exp_index; kind_of(index) != KIND_END; index++) begin
      if (kind_of(index) == KIND_MOD_RESET) begin
        fail($sformatf("exp.hex line %0d: clk_mod reset marker never reached", index + 1));
      end else if (kind_of(index) == KIND_SAMPLE && expected[index][40]) begin
        if (missing == 0) begin
          first_missing = index + 1;
        end
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d checked samples never appeared, the first at exp.hex line %0d", missing, first_missing));
    end
    if (expected_checked > 0 && samples_compared == 0 && mismatches == 0) begin
      fail("no sample was compared, though exp.hex holds checked samples");
    end

    // after the drain, every symbol with enough successors has left the pipeline
    settled = taken_count > SETTLE_SYMBOLS ? taken_count - SETTLE_SYMBOLS : 0;
    if (sample_count != 2 * settled) begin
      fail($sformatf("%0d samples in the last clk_mod epoch for %0d taken symbols, expected %0d",
                     sample_count, taken_count, 2 * settled));
    end

    for (int which = 0; which < 4; which++) begin
      if (expected_pulses[which][31:0] != 32'hffff_ffff && pulses[which] != int'(expected_pulses[which][31:0])) begin
        fail($sformatf("%s pulsed %0d times, expected %0d", pulse_name(which), pulses[which], expected_pulses[which][31:0]));
      end
    end
  endfunction

  function automatic void report_figures();
    if (!window_seen) begin
      if (test_name == "workload") begin
        fail("the workload case has no measurement window");
      end
      return;
    end
    if (window_labels == 0 || window_cycles == 0) begin
      fail("no label symbol was taken in the measurement window");
      return;
    end
    if (latency_count == 0) begin
      fail("no label symbol in the window was taken at the full rate, so latency was not measured");
    end else if (latency_min != latency_max) begin
      fail($sformatf("latency at the full rate varies from %0d to %0d cycles over %0d label symbols",
                     latency_min, latency_max, latency_count));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE span_symbols %0d", SPAN);
    $display("FIGURE cycles_per_ksym %0.3f", 1000.0 * real'(window_cycles) / real'(window_labels));
    $display("FIGURE samples_per_kcycle %0.3f", 1000.0 * real'(window_samples) / real'(window_cycles));
    $display("FIGURE fill_symbols %0d", window_fills);
    $display("SUMMARY window: %0d cycles, %0d label symbols, %0d fill symbols, %0d samples, latency measured on %0d symbols",
             window_cycles, window_labels, window_fills, window_samples, latency_count);
  endfunction

  // MAIN
  initial begin
    clk_mod = 1'b0;
    clk_frm = 1'b0;
    rst_mod_n = 1'b0;
    rst_frm_n = 1'b0;
    frm_tdata = '0;
    frm_tvalid = 1'b0;
    frm_tlast = 1'b0;
    frm_tuser = '0;
    sym_strobe = 1'b0;
    scan_en = 1'b0;
    scan_in_mod = '0;
    scan_in_frm = '0;

    frm_record = 0;
    mod_record = 0;
    frm_barrier = -1;
    mod_barrier = -1;
    frm_waiting = 1'b0;
    mod_waiting = 1'b0;
    frm_done = 1'b0;
    mod_done = 1'b0;
    frm_transfer = 1'b0;
    mod_release_marked = 1'b0;
    window_open = 1'b0;
    window_seen = 1'b0;
    mod_cycle = -1;
    mod_port_history = '0;
    mod_logic_reset = 1'b0;
    mod_port_fall_ns = NEVER;
    mod_reset_enter_ns = NEVER;
    mod_reset_leave_ns = NEVER;
    strobe_taken_last = 1'b0;
    epoch = 0;
    taken_count = 0;
    classified_count = 0;
    sample_count = 0;
    last_sample_cycle = -2;
    for (int index = 0; index < HISTORY; index++) begin
      strobe_cycle[index] = 0;
      strobe_fill[index] = 1'b0;
      strobe_in_window[index] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      pending_taken[index] = 1'b0;
      pending_index[index] = 0;
      pending_start_ns[index] = 0.0;
    end
    swap_last = 1'b0;
    overrun_last = 1'b0;
    stall_cycles = 0;
    frm_cycle = -1;
    frm_port_history = '0;
    frm_release_ns = -1.0;
    label_start_ns = -1.0;
    alignments_owed = 0;
    exp_index = 0;
    samples_compared = 0;
    samples_unchecked = 0;
    samples_skipped = 0;
    samples_discarded = 0;
    samples_unexpected = 0;
    mismatches = 0;
    for (int which = 0; which < 4; which++) begin
      pulses[which] = 0;
    end
    beats_accepted = 0;
    total_taken = 0;
    total_fill = 0;
    total_samples = 0;
    error_count = 0;
    window_cycles = 0;
    window_samples = 0;
    window_labels = 0;
    window_fills = 0;
    full_rate_count = 0;
    full_rate_latency = 0;
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;

    // settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_folder = {"tests/cases/", test_name};
    if (!$value$plusargs("period_ns=%f", mod_period_ns)) begin
      mod_period_ns = 1.0;
    end
    frm_period_ns = 1.6;
    frm_phase_ns = 0.37;                    // keeps clk_frm edges clear of clk_mod edges
    time_limit_ns = NEVER;

    load_case();
    consume_frm_markers();

    fork
      run_mod_clock();
      run_frm_clock();
      run_mod_stream();
      run_frm_stream();
    join_none

    wait (mod_done && frm_done);
    repeat (DRAIN_CYCLES) begin
      @(posedge clk_mod);
    end
    check_totals();
    report_figures();
    finish_run();
  end

endmodule
