kind = "block"
kit = "asap7"
cells = 100000                     # planned size about 76,000 at span 6; 1.5 times this is twice that

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# FUNCTIONAL MODE
[[timing.clock]]
name = "clk_mod"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_frm"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.030]

# SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# WEST EDGE
[[timing.port]]
name = "frm_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# EAST EDGE
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "sym_strobe"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

# NORTH EDGE
[[timing.port]]
name = "sts_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.8
fakeregfile_128x64 = 1.2
fakeram7_64x28 = 0.4

[[goal]]
figure = "bench_cycles_per_ksym"
max = 2000

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "latency_over_span"
value = "bench_latency_cycles - 3 * bench_span_symbols"
max = 40

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.24
max = 1.26

# OUTLINE, FIXED AT RTL FREEZE
# 54% starting utilization of the frozen netlist at 1.25:1 gives a 198.990 x 159.300 um die.
[[goal]]
figure = "die_area_um2"
min = 31650
max = 31750
