# Goldenrod-CFR

Goldenrod-CFR is the APSK pre-clipper and constellation predistorter of one
carrier of a DVB-S2X gateway modulator. It maps 8-bit APSK labels from the
framer to corrected constellation points, clips the peaks of a trial
root-raised-cosine waveform, projects the clip error back onto the symbols and
shapes the result into one complex sample per 1.0 GHz cycle. Per-context error
sums, folded once per 1,440-symbol block, keep the corrections tracking the
clipper. It is one flat block, `goldenrod_cfr`, on ASAP7 with nine SRAM macros,
taken through OpenROAD-flow-scripts.

![Placed layout](doc/images/goldenrod_cfr_placed.png)

The picture is the placed design of run 03, written by `flow/picture.tcl` at
`make place`: frame-store register files on the west edge, points and
corrections stores on the north edge in the west half, the tap store north
in the middle, and the four centroid macros on the south edge. The westmost of
those starts 2.9 um west of the core's middle, which the plan does not allow
(listed in `signoff/pending`).

**Status: not signed off.** The trial netlist is complete and placed. The
flow stops at detailed placement, so the routed layout and the whole sign-off
run are still to come (see `signoff/pending`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_mod setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS -8.6 ps after placement (placement parasitics, ideal clocks), within the -50 ps placement target | run 03, f35b206 |
| placement margin | non-negative slack against 80 ps | -88.6 ps against the margin | run 03, f35b206 |
| clk_frm setup | 625 MHz | 230 ps of slack after placement | run 03, f35b206 |
| hold at SS and FF | 8 ps uncertainty | not run (no clock tree yet) | -- |
| throughput | one symbol per 2 cycles, one sample per cycle | 2,000 cycles per 1,000 symbols, 1,000 samples per 1,000 cycles | bench `workload`, 42468e3 |
| latency | at most 64 + 3(S - 8) = 58 cycles at S = 6 | 52 cycles | bench `workload`, 42468e3 |
| shaping-filter span | 6 to 10 symbols | 6 | `rtl/cfr_pkg.sv`, run 01 |
| size | about 50,000 cells (estimate), 100,000 locked | 73,870 after synthesis, 79,251 after placement | run 03, f35b206 |
| SLVT share | at most 32% of instances | 17.5% after placement | run 03, f35b206 |
| outline | 1.25:1, long side east-west | 197.5 x 158.2 um die, 1.249 | run 03, f35b206 |
| starting utilization | 54% | 54.4% at the floorplan, 56.0% after placement | run 03, f35b206 |
| port budgets, clock skew at port registers | 720, 650 and 400 ps from the mean arrival | not run (no clock tree yet) | -- |
| static IR drop | 3% per rail | not run | -- |
| RC correlation | 500 worst paths within 5%, none beyond 10% | not run (no routed layout) | -- |
| DRC, LVS | no class beyond a stock block's | not run (no GDS) | -- |

Figures from runs are recorded in `runs/`. The bench figures come from
`signoff run signoff/goldenrod_cfr.toml --only lock,design,bench`.

## Tests

The test command is:

    make test

It runs `signoff run signoff/goldenrod_cfr.toml --only lock,design,bench,coverage,mutants`,
checks that the committed bench cases equal the ones the reference model
generates, runs the model's self-test, takes the design through synthesis,
floorplan and global placement (`make ci-flow`), runs `signoff --early` on the
placed database, and runs the project's floorplan and scan check
(`scripts/check_floorplan.tcl`). `.ci/run` installs what it needs and calls it.

## Tools

- `signoff` (the machine's sign-off command, the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with OpenROAD and Yosys
  (`read_slang` built in)
- Verilator 5 and Icarus Verilog
- Python 3 (standard library) for the reference model
- GNU make

## Make targets

| target | what it does |
|---|---|
| `make model` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make test` | the CI test set above |
| `make synth`, `make floorplan`, `make place` | the flow through each stage into `build/` |
| `make ci-flow` | the flow through global placement with its checks |

A stage is redone when the content of its inputs changes. `build/` is not
committed.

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

Everything not yet met is listed in `signoff/pending` with its figure. The
level is flat, so there is no hierarchy to time flat. The bench's mutants check
passes with three survivors that want better tests: the centroid's old-pair
drain compare (`rtl/cfr_centroid.sv`), the mapper's adaptation bit stage
(`rtl/cfr_mapper.sv`) and the reset term of the packet buffer's ready
(`rtl/cfr_cfg_check.sv`). One hazard is handled in the RTL but not yet shown by a
top-level case: a second roll-off change that arrives before the final filter
has left the old bank (the generated cases keep control packets 3S + 60 cycles
apart).
