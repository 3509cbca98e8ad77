# CLOCKS
create_clock -name clk_mod -period 10000 [get_ports clk_mod]
create_clock -name clk_frm -period 10000 [get_ports clk_frm]
set_clock_uncertainty -setup 30 [get_clocks {clk_mod clk_frm}]
set_clock_uncertainty -hold 8 [get_clocks {clk_mod clk_frm}]

# CLOCK TREE
# The specification's 60 ps clock-pin slew is held at every pin of the tree, so the flow builds and repairs the tree to it and the clock report judges it.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical Liberty view only, so their cell delays carry 10% each way.
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_mod clk_frm rst_mod_n rst_frm_n scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {frm_tdata* frm_tvalid frm_tlast frm_tuser* sym_strobe scan_in_*}]
set_load 5 [get_ports {frm_tready smp_i* smp_q* smp_valid sts_* scan_out_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set mod_arrival [at_mean_arrival clk_mod]
set frm_arrival [at_mean_arrival clk_frm]

# West edge, framer stream
set frm_inputs [get_ports {frm_tdata* frm_tvalid frm_tlast frm_tuser*}]
set_input_delay {*}$frm_arrival -max 720 $frm_inputs
set_input_delay {*}$frm_arrival -min 0 $frm_inputs
set_output_delay {*}$frm_arrival -max 720 [get_ports frm_tready]
set_output_delay {*}$frm_arrival -min 0 [get_ports frm_tready]

# East edge, sample link
set_input_delay {*}$mod_arrival -max 650 [get_ports sym_strobe]
set_input_delay {*}$mod_arrival -min 0 [get_ports sym_strobe]
set smp_outputs [get_ports {smp_i* smp_q* smp_valid}]
set_output_delay {*}$mod_arrival -max 650 $smp_outputs
set_output_delay {*}$mod_arrival -min 0 $smp_outputs

# North edge, resets and status
set_input_delay {*}$mod_arrival -max 400 [get_ports rst_mod_n]
set_input_delay {*}$mod_arrival -min 0 [get_ports rst_mod_n]
set_input_delay {*}$frm_arrival -max 400 [get_ports rst_frm_n]
set_input_delay {*}$frm_arrival -min 0 [get_ports rst_frm_n]
set mod_status [get_ports {sts_underflow sts_block_swap sts_fold_overrun}]
set_output_delay {*}$mod_arrival -max 400 $mod_status
set_output_delay {*}$mod_arrival -min 0 $mod_status
set_output_delay {*}$frm_arrival -max 400 [get_ports sts_cfg_error]
set_output_delay {*}$frm_arrival -min 0 [get_ports sts_cfg_error]

# North edge, scan chains
set_input_delay {*}$mod_arrival -max 400 [get_ports scan_in_mod*]
set_input_delay {*}$mod_arrival -min 0 [get_ports scan_in_mod*]
set_output_delay {*}$mod_arrival -max 400 [get_ports scan_out_mod*]
set_output_delay {*}$mod_arrival -min 0 [get_ports scan_out_mod*]
set_input_delay {*}$frm_arrival -max 400 [get_ports scan_in_frm*]
set_input_delay {*}$frm_arrival -min 0 [get_ports scan_in_frm*]
set_output_delay {*}$frm_arrival -max 400 [get_ports scan_out_frm*]
set_output_delay {*}$frm_arrival -min 0 [get_ports scan_out_frm*]

# CROSSINGS
# The functional paths between the clocks stay live in shift mode, because the scan flops keep their D timing arcs. Every one ends in a cfr_sync first stage or in data held behind a synchronized pointer or request, so it keeps the mission-mode bound of 1.0 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_frm] -to [get_clocks clk_mod]
# Paths from clk_mod into clk_frm (read pointer, acknowledge, reject bit, reset state) take the same bound for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_frm]
# The clocks stay unrelated in shift mode, so a hold check between them has no meaning here either.
set_false_path -hold -from [get_clocks clk_frm] -to [get_clocks clk_mod]
# The same holds for hold from clk_mod into clk_frm.
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_frm]
