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

The picture is the routed design of run 05, written by `make picture` from
`6_final.odb`: frame-store register files on the west edge, points and
corrections stores on the north edge in the west half, the tap store north in
the middle, and the four centroid macros on the south edge.

**Status: not signed off.** The first whole pass has run: `make signoff` took
the frozen RTL through synthesis, scan, clock tree, routing, an ECO stage and
GDS, and ran every sign-off check in both modes at both corners, then the
project's own checks. The verdict and every miss are below and in
`signoff/pending`.

The RTL is frozen at commit bebf5a8 (see `doc/spec.rst`, Floorplan). An RTL
change from here on needs a reason from a report, a review or a failing test,
written in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_mod setup, slow corner | 1.0 GHz, 30 ps uncertainty, 5% derates | +13.5 ps at SS in func mode (sign-off, extracted); shift mode +461 ps | run 05, ba22b8a |
| hold, every corner | 8 ps uncertainty | met at SS, TT and FF in both modes (sign-off `slack`, 36 of 36 items) | run 05, ba22b8a |
| clk_frm setup | 625 MHz | met with the rest of `slack` | run 05, ba22b8a |
| stage margins | non-negative slack against 80 / 50 / 30 ps, hold 10 ps | setup -95.3, -82.6 and -16.5 ps against the three margins; hold +5.7 ps after routing | run 05, ba22b8a |
| SLVT share | at most 32% of instances | 25.5% on the final netlist | run 05, ba22b8a |
| RC correlation | 500 worst paths within 5%, none beyond 10% | mean 6.63%, worst 29.94% (open) | run 05, ba22b8a |
| clock tree | clock-pin slew 60 ps at TT | 76.7 ps on 3 of 9,345 pins; insertion 309 ps and skew 86 ps at SS | run 05, ba22b8a |
| port registers | within 30 ps of the mean arrival (review R5) | up to 34.8 ps on clk_mod at SS after routing (open); sign-off's port skew 34.8 ps passes its own bar | run 05, ba22b8a |
| throughput | one symbol per 2 cycles, one sample per cycle | 2,000 cycles per 1,000 symbols, 1,000 samples per 1,000 cycles | bench `workload`, run 05 |
| latency | at most 64 + 3(S - 8) = 58 cycles at S = 6 | 57 cycles | bench `workload` after the carry-save pipeline (52 in run 05) |
| shaping-filter span | 6 to 10 symbols | 6 | `rtl/cfr_pkg.sv` |
| size | about 50,000 cells (estimate), 100,000 locked | 76,166 after synthesis (72,140 without buffers and ties), 92,563 placed | run 05, ba22b8a |
| outline | 1.25:1, long side east-west, 54% at the start | die 198.990 x 159.300 um (aspect 1.249), 53.9% at the floorplan, 59.6% at the end | run 05 |
| power | -- | 74.0 mW on the workload at 1 GHz, 44.8 mW of it in the macros | run 05, sign-off `power` |
| static IR drop | 3% per rail | 4.93% VDD, 4.41% VSS (open) | run 05, ba22b8a |
| DRC | no class beyond a stock block's | 252 M6.W.2 markers from the power grid's via stacks (open) | run 05, ba22b8a |
| LVS, routing | clean | LVS 7 of 7, routing 6 of 6, no router marker | run 05, ba22b8a |
| coverage, mutants | 90% of lines and branches; 85% / 70% of mutants | 99.3% lines, 97.6% branches; 96.7% and 95% of mutants | run 05 |

Figures from runs are recorded in `runs/`; `runs/05_first_full_pass.rst` has
the sign-off verdict and every failing check with its figure.

## Sign-off

    make signoff

rebuilds the layout from the committed files (each stage is redone when the
content of its inputs changes), runs `signoff run signoff/goldenrod_cfr.toml`
(every check, both modes, both corners) into `build/signoff/goldenrod_cfr/`,
and then the project's own checks (`make own-checks`). `RECORD=--record`
renews `runs/signoff.csv`. Only the verdict SIGNOFF PASS is signed off.

The level is flat: there is no hardened block below it, so there is no
hierarchy to time flat, and `levels` has nothing to judge.

The project's own checks cover what signoff does not make:

| check | script | what it judges |
|---|---|---|
| four-state reset | `scripts/four_state_sim.sh` | no control output unknown after each reset, RTL in Icarus |
| scan shift | `scripts/scan_shift_sim.py` | every chain of both domains shifts its length with its parity, final netlist |
| stage margins | `scripts/stage_margins.tcl` | setup against 80 / 50 / 30 ps at placement, clock tree and routing, hold against 10 ps |
| clock report | `scripts/clock_report.tcl` | utilization, insertion delay, skew and clock-pin slew per clock, corner and mode; port registers within 30 ps of the mean arrival |
| SLVT share | `scripts/slvt_share.tcl` | at most 32% of standard-cell instances |
| RC correlation | `scripts/rc_correlation.py`, `rc_fit.py` | global-route against extracted delay on the 500 worst setup paths; per-layer R and C fitted to OpenRCX |
| floorplan and scan | `scripts/check_floorplan.tcl` | macro placement, pin sides, utilization, scan chains |

Each prints OPEN for a miss listed in `signoff/pending` and fails on any
other; `make own-checks-fail` shows each failing on a bad input.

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
- Python 3 with numpy
- GNU make

## Make targets

| target | what it does |
|---|---|
| `make model` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make test` | the CI test set above |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow through each stage into `build/` |
| `make picture` | the layout picture of the final database |
| `make signoff` | the whole sign-off and the own checks |
| `make own-checks`, `make own-checks-fail` | the own checks, and their bad inputs |
| `make ci-flow` | the flow through global placement with its checks |

`build/` is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `goldenrod_cfr.sv` |
| `sim/` | behavioural models of the four macro types |
| `tb/` | the top-level testbench |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, technology set-up and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |


## Open items

Everything not met is listed in `signoff/pending` with its figure and the run
that gave it; the main ones:

- **Static IR drop** 4.93% on VDD and 4.41% on VSS against 3%, worst at
  macros, which the grid reaches only through their M4 pins and M5 straps.
- **DRC** 252 M6.W.2 markers: the M5-to-M8 via stacks under the 1.6 um M8
  straps leave M6 pads as tall as the strap. Both this and the IR drop need a
  reworked power grid, which takes a new floorplan run.
- **Clock-pin slew** 76.7 ps at TT on 3 of 9,345 pins of one leaf net,
  against 60 ps.
- **Stage margins**: setup after placement and after the tree is under its
  80 and 50 ps margins (-95.3 and -82.6 ps), and hold after the tree is just
  under 10 ps; sign-off slack itself is met.
- **Port registers** of clk_mod reach 36.4 ps from the mean arrival after the
  tree, against the 30 ps of review R5 (sign-off's own port-skew bar passes).
- **RC correlation**: global route against extraction misses by 6.63% on
  average and 29.94% at worst over the 500 worst paths; the fit
  (`runs/05_rc_fit.txt`) is not applied yet.
- **Centroid row** starts 2.2 um west of the core's middle.
- The scan port buffers are named after their ports with brackets; the ECO
  stage renames them, and the fix belongs in `flow/scan_stitch.tcl` at the
  next whole run.
- `lock` is judged only in the project folder: the release checkout of run 05
  had no `../shared/lock` beside it and reported N/A.
- Mutants: two survivors want better tests, the centroid's old-pair drain
  compare (a one-cycle fold-start delay) and the reset term of the packet
  buffer's ready (no port effect found).
- Two own checks have known limits: in shift mode OpenSTA passes no rising edge
  through a clock gate whose test enable is held at 1, so the clock report
  measures only the registers not behind gates there (sign-off times them
  all); and the four-state check runs the RTL, whose `if` on an unknown
  enable is optimistic, not the netlist.
- The locked `cells = 100000` is read by sign-off as the planned size, which
  admits 1.5 times that; the requirements' estimate is about 50,000.
