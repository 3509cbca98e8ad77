# Goldenrod-CFR

Goldenrod-CFR is the APSK pre-clipper and constellation predistorter of one
carrier of a DVB-S2X gateway modulator. It maps 8-bit APSK labels from the
framer to corrected constellation points, clips the peaks of a trial
root-raised-cosine waveform, projects the clip error back onto the symbols and
shapes the result into one complex sample per 1.0 GHz cycle. Per-context error
sums, folded once per 1,440-symbol block, keep the corrections tracking the
clipper. It is one flat block, `goldenrod_cfr`, on ASAP7 with nine SRAM macros,
taken through OpenROAD-flow-scripts.

![Routed layout](doc/images/goldenrod_cfr_routed.png)

The picture is the routed design of run 06b, written by `make picture` from
`6_final.odb`: frame-store register files on the west edge, points and
corrections stores on the north edge in the west half, the tap store north in
the middle, and the four centroid macros on the south edge, flush east.

**Status: not signed off.** Release 1.0 is run 06b, a clean checkout beside the
project folder taken through `make signoff`. Its verdict is SIGNOFF OPEN: 27
checks pass (slack, LVS, DRC, IR, routing, power, crossings, equivalence, the
bench, coverage and mutants among them), and two stay open, clock-tree slew and
port skew (`clocks`) and the slew on one net (`electrical`). The misses are
listed below and in `signoff/pending`, each with its figure and cause.

## Targets and results

Figures are from run 06b (commit 9d41a6b, `runs/06_closure.rst`) unless the
row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clk_mod setup, slow corner | 1.0 GHz, 30 ps uncertainty, 5% derates | +5.4 ps at SS in func (sign-off, extracted); shift +456 ps | 06b |
| hold, every corner | 8 ps uncertainty | +9.7 ps at FF; 36 of 36 slack items pass | 06b |
| clk_frm setup | 625 MHz | met with the rest of `slack` | 06b |
| stage margins, setup | non-negative against 80 / 50 / 30 ps | +77.0, +35.1 and +5.4 ps, so -3.0, -14.9 and -24.6 ps against the margins (open); run 05: -95.3, -82.6, -16.5 | 06b |
| stage margins, hold | 10 ps (the project's) | +9.5 ps after the tree, +9.7 ps after routing (open) | 06b |
| SLVT share | at most 32% of instances | 3.3% on the final netlist (25.5% in run 05) | 06b |
| RC correlation | 500 worst paths within 5%, none beyond 10% | mean 2.13%, worst 12.59% with 8 paths beyond 10% (open); run 06a on the same fitted RC: 2.44% and 9.93%, none beyond (met); run 05: 6.63% and 29.94% | 06b, 06a |
| clock tree | clock-pin slew 60 ps at every corner | 70.3 ps at TT on 8 of 10,925 pins (open); insertion 288 ps and skew 100 ps at SS | 06b |
| port registers | within 30 ps of the mean arrival (review R5); sign-off 50 ps | reset capture flop +63.4 ps at SS (open); the other 53 within 30 ps | 06b |
| max slew | the kit's 320 ps | 326 ps at SS on 9 loads of one net (open) | 06b |
| throughput | one symbol per 2 cycles, one sample per cycle | 2,000 cycles per 1,000 symbols, 1,000 samples per 1,000 cycles | 06b, bench `workload` |
| latency | at most 64 + 3(S - 8) = 58 cycles at S = 6 | 57 cycles (52 before the carry-save stages) | 06b, bench `workload` |
| shaping-filter span | 6 to 10 symbols | 6 | `rtl/cfr_pkg.sv` |
| size | about 50,000 cells (estimate), 100,000 locked | 78,054 after synthesis (73,149 without buffers and ties), 81,685 placed | 06b |
| outline | 1.25:1, long side east-west, 54% at the start, fixed at freeze | die 198.990 x 159.300 um (31,699 um2, aspect 1.249), 57.3% at the end | 06b |
| power | -- | 72.8 mW on the workload at 1 GHz, 44.8 mW of it in the macros (estimate) | 06b |
| static IR drop | 3% per rail | 1.71% (12.0 mV) VDD, 1.35% VSS (4.93% and 4.41% in run 05) | 06b |
| DRC | no class beyond a stock block's | none (252 M6.W.2 in run 05) | 06b |
| LVS, routing | clean | LVS 7 of 7, routing 6 of 6, no router marker | 06b |
| coverage, mutants | 90% of lines and branches; 85% / 70% of mutants | 99.9% lines, 98.5% branches; 86.7% and 95% of mutants | 06b |

## Closed and open

Closed since run 05:

- Static IR drop and DRC: the grid was designed from the current of each
  region and a drop budget (`doc/spec.rst`, *Power*), with M7 straps between
  M6 and M8 and the feed points on the bump checkerboard.
- RC correlation: the per-layer fit of run 05 is the technology set-up's
  layer RC. Run 06a met both limits on it; run 06b meets the mean and misses
  the worst (open below).
- Stage margins: placement from -95.3 to -3.0 ps against its margin, the clock
  tree from -82.6 to -14.9 ps, through the fitted RC and the carry-save stages
  of the clip, filter and fold arithmetic (latency 57 of 58 cycles).
- Hold buffers: the scan chains are walked by clock leaf after the tree, which
  cut the shift hops between leaves from about 6,000 to about 1,000.
- Centroid row flush with the east core edge, checked by the floorplan check.
- Scan port buffers named without brackets at the stitch.
- Shift-mode reach of the clock report: it reads the same ICG timing as
  sign-off and reaches every register.
- The two old mutant survivors have proofs (`tests/formal/`), and the reset
  runs of the bench cover each clause of the requirements' reset paragraph.

Open (every one stands in `signoff/pending` with its figure):

- **Clock tree** (`clocks`): 70.3 ps clock-pin slew at TT on 8 pins, where
  the port-register move put a flop on a leaf up to 30 um away, and the reset
  capture flop 63.4 ps after the mean arrival (sign-off allows 50, review R5
  30). Run 06a also showed an SRAM read clock on a far leaf (72.3 ps). Each
  SRAM clock pin and moved port register needs a clock buffer of its own,
  which takes a new clock-tree run.
- **Max slew** (`electrical`): 326 ps against 320 ps on the loads of one
  58-gate net that placement repair buffered to the limit; repair needs a slew
  margin.
- **Stage margins**: setup -3.0, -14.9 and -24.6 ps against 80 / 50 / 30 ps,
  hold 0.5 ps short of 10 ps after the tree and 0.3 ps after routing.
  Sign-off slack itself is met.
- **RC correlation** of run 06b: worst 12.59% with 8 paths beyond 10% (the
  matched filter's products, where global route reads about 130 ps long).
- **Mutants**: three survivors of the carry-save RTL want better tests (a
  Booth recoding term in `cfr_pkg`, a saturation constant of the context add,
  a memory clear value of the matched filter). The two older survivors, the
  centroid's drain compare and the packet buffer's ready, have their proofs.
- The clock-report insertion and port figures, like every figure that rests on
  the SRAMs' typical-only views, are estimates.

## Sign-off

    make signoff

rebuilds the layout from the committed files (each stage is redone when the
content of its inputs changes), writes the hand-off views, runs `signoff run
signoff/goldenrod_cfr.toml` (every check, both modes, both corners) into
`build/signoff/goldenrod_cfr/`, and then the project's own checks (`make
own-checks`). `RECORD=--record` renews `runs/signoff.csv`. Only the verdict
SIGNOFF PASS is signed off. Keep `NUM_CORES` the same from run to run: it is
one of the settings that the stage keys hold.

The level is flat: there is no hardened block below it, so there is no
hierarchy to time flat, and `levels` has nothing to judge.

The project's own checks cover what signoff does not make:

| check | script | what it judges |
|---|---|---|
| four-state reset | `scripts/four_state_sim.sh` | no control output unknown after each reset, RTL in Icarus |
| scan shift | `scripts/scan_shift_sim.py` | every chain of both domains shifts its length with its parity, final netlist |
| stage margins | `scripts/stage_margins.tcl` | setup against 80 / 50 / 30 ps at placement, clock tree and routing, hold against 10 ps |
| clock report | `scripts/clock_report.tcl` | insertion delay, skew and clock-pin slew per clock, corner and mode; port registers within 30 ps of the mean arrival |
| SLVT share | `scripts/slvt_share.tcl` | at most 32% of standard-cell instances |
| RC correlation | `scripts/rc_correlation.py`, `rc_fit.py` | global-route against extracted delay on the 500 worst setup paths; per-layer R and C fitted to OpenRCX |
| floorplan and scan | `scripts/check_floorplan.tcl` | outline, macro placement, pin sides, utilization, scan chains |

Each prints OPEN for a miss listed in `signoff/pending` and fails on any
other; `make own-checks-fail` shows each failing on a bad input.

Two proofs stand for the two mutants that the bench cannot kill
(`tests/formal/run.sh`, SymbiYosys): the packet buffer's ready has no effect
at any port, and the centroid's drain compare can only start a fold one cycle
late. Three fault patches show the reset checks of the bench failing
(`tests/bench_faults/run.sh`).

## Hand-off

`make views` (also run by `make signoff`) writes the GDS, a LEF abstract with
the supply pins at the feed points, Liberty models at SS and FF for both
modes, the netlist with and without supplies, SPEF per corner and SDC per
mode into `build/views/`, and reads each back with the tool that consumes it.
`make flow-release` writes flow release 1.0 (technology set-up, cell lists,
fitted layer RC, margin ladder, and checksums of the kit files it came from)
into `build/flow_release/`. `doc/integration.rst` is the chip team's note,
`doc/flow_release.rst` the release's, and `doc/release_1.0.rst` says what
release 1.0 holds.

## Tests

The test command is:

    make test

It runs the model's self-test and checks that the committed bench cases equal
a fresh generation, runs the four-state reset check and the own checks' bad
inputs that need no layout, runs `signoff run signoff/goldenrod_cfr.toml --only
lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches is
judged there on every run), takes the design through synthesis, floorplan and
global placement (`make ci-flow`), runs `signoff --early` on the placed
database, and runs `scripts/check_floorplan.tcl`. `.ci/run` installs what it
needs and calls it.

## Tools

- `signoff` (the machine's sign-off command, the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with OpenROAD, Yosys
  (`read_slang` built in) and KLayout
- Verilator 5 and Icarus Verilog
- SymbiYosys with Yices and ABC, for the two proofs
- Python 3 with numpy
- GNU make

## Make targets

| target | what it does |
|---|---|
| `make model` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make test` | the CI test set above |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow through each stage into `build/` |
| `make picture` | the layout picture of the final database |
| `make signoff` | the views, the whole sign-off and the own checks |
| `make own-checks`, `make own-checks-fail` | the own checks, and their bad inputs |
| `make views`, `make views-fail` | the hand-off views and their read-back, and its bad inputs |
| `make flow-release`, `make flow-release-fail` | the flow release bundle, and a moved-kit manifest that must fail |
| `make feed-points` | the `[power.sources]` table from the floorplan's grid |
| `make ci-flow` | the flow through global placement with its checks |

`build/` is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `goldenrod_cfr.sv` |
| `sim/` | behavioural models of the four macro types |
| `tb/` | the top-level testbench and the four-state and scan-shift benches |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated bench cases and the own checks' bad inputs |
| `tests/formal/`, `tests/bench_faults/` | the two mutant proofs and the bench's fault patches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, technology set-up, hook scripts, views and flow release |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, flow release, release note |
| `runs/` | run table and records |
