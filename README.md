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

The picture is the routed design of run 12, written by `make picture` from
`6_final.odb`: frame-store register files on the west edge, points and
corrections stores on the north edge in the west half, the tap store north in
the middle, and the four centroid macros on the south edge, flush east.

**Status: SIGNOFF PASS.** Run 12 (release 2.2), a clean checkout of a996022
beside the project folder taken through `make grt` and `make signoff` as its
record describes (`runs/12_clock_table.rst`), passes 29 checks; frozen,
antenna, rebuilt, levels and record have nothing to judge. `rtl` passes: the
RTL's register names now agree with the synthesized netlist's. The own checks
judge the clock tree against the specification's clock table, and it meets it:
clk_mod's latest register at 304.1 ps at SS, clk_frm's at 197.1 ps, every pin
of the tree at 51.8 ps or less. One own check is open: hold after routing is 8.7 ps
against the project's 10 ps margin on a scan input port path
(`signoff/pending`); sign-off's hold limit is met. Releases 1.0 (run 06b), 2.0
(run 09), 2.1 (run 11b) and 2.2 (run 12) are described in
`doc/release_1.0.rst` to `doc/release_2.2.rst`.

**ECO 1 (adaptation step): not signed off.** The specification's adaptation
step (*Adaptation*) is a functional ECO in `eco/`: a patch of the RTL, model,
bench and cases that `make eco-sources` applies to a copy of the frozen
sources, verified by `make eco-test` (design, bench, coverage, mutants of
`signoff/goldenrod_cfr_step.toml`) and `make eco-faults`, both part of `make
test`. `make eco-step` makes it on the release's routed database (the `step`
variant). On release 2.1's database the patch added 4,454 cells and removed
588, with no released cell moved, and `equiv` proved the placed ECO netlist
equal to a synthesis of the patched RTL; but the fold's merge stage missed
setup by 416.7 ps at placement estimates, and the incremental global route did
not finish. On release 2.2's database, placed and repaired, it misses by 453.0
ps (`runs/eco_adaptation_step.rst`): the blend does not fit the merge cycle.
The patch now gives the blend a cycle of its own after the merge, and the ECO
has not yet been placed with it. The ECO has not been routed or signed off,
and `make signoff` does not run it yet.

## Targets and results

Figures are from run 12 (clean checkout of a996022, `runs/12_clock_table.rst`)
unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clk_mod setup, slow corner | 1.0 GHz, 30 ps uncertainty, 5% derates | +40.7 ps at SS in func (sign-off, extracted); shift +460.7 ps | 12 |
| hold, every corner | 8 ps uncertainty | +8.7 ps at FF; 36 of 36 slack items pass | 12 |
| clk_frm setup | 625 MHz | met with the rest of `slack` | 12 |
| stage margins, setup | non-negative against 80 / 50 / 30 ps | +86.1 / +59.8 / +40.7 ps | 12 |
| stage margins, hold | 10 ps (the project's) | +13.2 / +15.0 / +8.7 ps (placement with ideal clocks, tree, routing); open after routing | 12 |
| SLVT share | at most 32% of instances | 4.68% (3,798 of 81,106) on the final netlist | 12 |
| RC correlation | 500 worst paths within 5%, none beyond 10% | arrival: mean 1.99%, worst 4.32%; data path from the startpoint pin: mean 1.47%, worst 4.60%; 500 of 500 endpoints matched | 12 |
| layer fit | every layer within 10% of the fit to OpenRCX | every judged layer and wire class within 3.7% (M6 capacitance +3.7%) | 12 |
| clock insertion at SS, latest register | 320 ps on clk_mod, 220 ps on clk_frm | 304.1 ps (mean 282.7) and 197.1 ps (mean 182.4), sign-off's sink arrivals; the own clock report judges both after the tree and after routing (304.1 and 197.1 ps routed) | 12 |
| clock skew at SS | 80 ps | 50.5 ps on clk_mod, 20.6 ps on clk_frm | 12 |
| slew at every pin of the tree | 60 ps at every corner | 51.8 ps at SS at a leaf buffer's input after routing (own clock report, every tree pin, each corner and mode; 44.9 ps after the tree); register clock pins 44.9 ps at TT (sign-off) | 12 |
| port registers | within 30 ps of the mean arrival (review R5); sign-off 50 ps | 17.5 ps at SS (sign-off) | 12 |
| max slew | the kit's 320 ps | 310.0 ps at SS | 12 |
| throughput | one symbol per 2 cycles, one sample per cycle | 2,000 cycles per 1,000 symbols, 1,000 samples per 1,000 cycles | 12, bench `workload` |
| latency | at most 64 + 3(S - 8) = 58 cycles at S = 6 | 57 cycles | 12, bench `workload` |
| shaping-filter span | 6 to 10 symbols | 6 | `rtl/cfr_pkg.sv` |
| size | about 50,000 cells (estimate), 100,000 locked | 77,281 after synthesis (72,395 without buffers and ties), 81,106 placed | 12 |
| outline | 1.25:1, long side east-west, 54% at the start, fixed at freeze | die 198.990 x 159.300 um (31,699 um2, aspect 1.249), 57.2% at the end | 12 |
| power | -- | 74.1 mW on the workload at 1 GHz, 44.8 mW of it in the macros (estimate) | 12 |
| static IR drop | 3% per rail | 1.72% (12.1 mV) on VDD, 1.41% on VSS | 12 |
| DRC | no class beyond a stock block's | none | 12 |
| LVS, routing | clean | LVS 7 of 7, routing 6 of 6, no router marker | 12 |
| RTL against layout | proved equal | `rtl` 6 of 6, `equiv` 6 of 6 | 12 |
| coverage, mutants | 90% of lines and branches; 85% / 70% of mutants | 99.7% lines, 98.8% branches; 93.3% and 95% of mutants (run 12's bench; with the two stretches added after it, 30 of 30 and 19 of 20, check run on 315b3ef) | 12 |

## Closed and open

Closed since release 1.0 (run 06b), each at its cause:

- **Clock tree** (run 08): the flops behind a clock gate were clocked up to
  57 ps before the clock's own tree. Each early gate now gets a buffer chain on
  its clock pin, each SRAM clock pin (25 fF) a BUFx12 of its own above the
  leaves, and a moved port register a BUFx4 of its own. Clock-pin slew 70.3
  to 55.6 ps at TT, port skew 63.4 to 20.0 ps, skew 99.6 to 47 ps. An ECO
  round puts the leaf driver of any clock pin over 58 ps at SS on SLVT.
- **Max slew** (run 08): `repair_design` aims 15% under the slew limit.
- **Stage margins** (run 08): each stage repairs 10 ps beyond its setup margin
  and 5 ps beyond hold. The centroid gate's enable, the routing margin's worst
  path, took its reset term from a six-level buffer tree; the gate enables now
  read a register of their own (`gate_rst`).
- **RC correlation** (run 08): run 06b's paths beyond 10% came from the ECO's
  Vt swaps after global route, not from the parasitics. The global-route side
  now makes the same swaps.
- **Mutants** (run 08): bench stretches catch the Booth term and the context
  saturation mutants; the matched filter's reset-value mutant has a proof.
- **Hold at placement** (run 09): -14.6 ps at an SRAM input in run 08, since
  hold was repaired only once the tree existed. Placement now repairs hold,
  +14.1 ps. Two faults that this exposed were fixed in the clock step: the port
  budgets were read before the tree's balancing (the repair saw an input's hold
  3.6 ps better than sign-off), and a far leaf and a register above the leaves
  raised clk_mod's skew to 91 ps; far leaves and registers beyond 35 ps are now
  moved, 54.3 ps after the tree.
- **Hold after routing** (run 09): three SRAM enables were 7.6 to 8.9 ps after
  routing. The ECO's hold round now leaves registers and setup-near cells
  alone, and an SRAM with an input under the margin gets its clock buffer in
  SLVT: +10.9 ps.
- **Layer fit** (run 10): the set-up put M6's capacitance 10.1% under the fit
  to OpenRCX (run 09). Flow release 1.1 takes run 09's whole fit; on run 10's
  extraction every judged layer is within 3.1% (M6 +0.9%), and the path
  correlation reads 1.91% mean and 3.95% worst.
- **Clock-pin slew** (run 11): run 10 read 60.2 ps at TT at a clip-stage
  register that the tree builder hung 86 um from its leaf buffer. A register
  more than 75 um from its leaf driver now gets a buffer of its own, and the
  balancing then moves it nearer: 53.7 ps, and clk_mod's skew after the tree
  38.3 ps at SS against 53.2.
- **Hold after routing, again** (run 11): on the new set-up hold after routing
  read 8.1 ps (run 10) and 9.7 ps (run 11a) on paths with no data cell left to
  slow, a scan hop between units among them. The ECO now puts the launching
  register of such a path on RVT when none of its pins is near the setup
  target: +12.7 ps.
- **RTL against layout** (run 12): signoff's `rtl` check failed on the
  layouts of runs 09 to 11 (2,903 registers and 106 SRAM inputs reported as
  differing). The cause was the RTL's register names, not the command:
  multi-dimensional unpacked register arrays that the check's reading and the
  synthesis flattened differently, registers that copied others, and one flop
  without a name. The RTL now uses packed vectors and keeps no copies (spec,
  *RTL change after run 11*); `rtl` passes, 6 of 6, and the tool rows and the
  `synth-identity` stand-in are gone.
- **Clock insertion and tree slew** (run 12): clk_mod's latest register
  arrived at 335.1 ps at SS (run 11) against the clock table's 320 ps, and a
  trunk net reached 105.8 ps of slew, which nothing judged. Run 10's rise of
  17 ps came from a third delay buffer that the tree builder put at the root of
  the register tree. The tree's buffers are now SLVT, the clock step repairs
  every tree net to 45 ps at SS on its estimate, the SDC limits every tree pin
  to 60 ps, and the clock report judges insertion, skew and tree slew: 304.1 ps,
  50.5 ps and 51.8 ps at SS after routing (own clock report; sign-off's sink
  arrivals give the same insertion and skew).

Open:

- **Hold after routing, project margin** (`signoff/pending`): +8.7 ps at FF against the project's
  10 ps, on the path from the `scan_in_frm[1]` port to the first flop of a
  clk_frm chain (`packet_payload[222]_reg/SI`). Sign-off's limit (0 ps with
  8 ps of uncertainty) is met. The capturing register is clocked 22.1 ps after
  the port budget's reference register, within the 30 ps that the port
  registers are held to, and every cell on the path is already RVT, so the
  ECO's Vt swaps cannot slow it. It needs a hold buffer on the routed
  database and an incremental route, which the ECO stage does not do yet.
- **ECO 1 (adaptation step)**: the fold's merge stage does not fit one cycle
  in the ECO layout (-416.7 ps at placement estimates on release 2.1, -453.0 ps on release 2.2), and
  the ECO's incremental global route did not finish. The blend now has a cycle
  of its own after the merge (129 new flops, no extra fold cycle), which takes
  the released slot select out of its path; the ECO layout has not been
  rebuilt with it. The functional change is verified; the physical ECO is open
  (`runs/eco_adaptation_step.rst`).

Weak points (none fails a check):

- Max slew is 310.0 ps at SS against 320 ps, at a scan output's port buffer.
- clk_mod's skew after routing is 50.5 ps at SS (run 11: 42.5 ps): splitting
  the slowest tree nets between two buffers made their leaves later.
- The clock-report insertion and port figures, like every figure that rests
  on the SRAMs' typical-only views, are estimates.
- The flow repeats exactly on one machine at a fixed thread count, but
  detailed routing differed on another machine (see *Sign-off*).

## Sign-off

    make signoff

rebuilds the layout from the committed files (each stage is redone when the
content of its inputs changes), writes the hand-off views, runs `signoff run
signoff/goldenrod_cfr.toml` (every check, both modes, both corners) into
`build/signoff/goldenrod_cfr/`, and then the project's own checks (`make
own-checks`). `RECORD=--record` renews `runs/signoff.csv`. Only the verdict
SIGNOFF PASS is signed off. Keep `NUM_CORES` the same from run to run: it is
one of the settings that the stage keys hold.

The flow repeats exactly on one machine at a fixed thread count. Run 11's
global route and detailed route, redone from its clock-tree database at 12
threads on the same machine (the first under a load of about 11, the second
under about 20), wrote databases identical to run 11's, byte for byte
(`5_1_grt.odb` and `5_2_route.odb`). A clean `make signoff NUM_CORES=12` of
473ec8e on another machine repeated placement (+85.1 ps) and the tree (+60.1
ps) exactly, but its detailed route did not: setup before the ECO's swaps
read 27.9 ps against run 11b's 32.0, and after the ECO +40.2 against +42.0
ps, hold +12.9 against +12.7 ps, clock-pin slew 55.4 against 53.7 ps. Its
databases are not at hand, so whether global route already differed there is
not known; the spread between machines is taken to be that of those figures.

The level is flat: there is no hardened block below it, so there is no
hierarchy to time flat, and `levels` has nothing to judge.

The project's own checks cover what signoff does not make:

| check | script | what it judges |
|---|---|---|
| four-state reset | `scripts/four_state_sim.sh` | no control output unknown after each reset, RTL in Icarus |
| scan shift | `scripts/scan_shift_sim.py` | every chain of both domains shifts its length with its parity, final netlist |
| stage margins | `scripts/stage_margins.tcl` | setup against 80 / 50 / 30 ps at placement, clock tree and routing, hold against 10 ps |
| clock report | `scripts/clock_report.tcl` | after the tree and after routing, per clock and mode: insertion at the latest register (320 ps clk_mod, 220 ps clk_frm) and skew (80 ps) at SS, slew at every tree pin at every corner (60 ps, or the SDC's clock-path limit if tighter), every register, macro, clock-gate and clock-step buffer reached by a tree; port registers within 30 ps of the mean arrival |
| SLVT share | `scripts/slvt_share.tcl` | at most 32% of standard-cell instances |
| RC correlation | `scripts/rc_correlation.py`, `rc_fit.py` | global-route against extracted delay on the 500 worst setup paths, arrival and data path (startpoint pin to endpoint) each within 5% on the mean and 10% at worst; per-layer R and C fitted to OpenRCX |
| floorplan and scan | `scripts/check_floorplan.tcl` | outline, macro placement, pin sides, utilization, scan chains |

Each prints OPEN for a miss listed in `signoff/pending` and fails on any
other; `make own-checks-fail` shows each failing on a bad input.

A proof stands for the one mutant of the current draw that the bench cannot
kill (`tests/formal/run.sh`, SymbiYosys): the packet buffer's ready has no
effect at any port. Two more proofs cover run 11's draw: the centroid's drain
compare can only start a fold one cycle late, and a wrong reset value of the
matched filter's error line leaves the line before any beat reads it. Five
fault patches show the bench failing (`tests/bench_faults/run.sh`): three on
the reset checks, and two that repeat the mutants which the `rolloff` and
`slot_reload` stretches catch.

## Hand-off

`make views` (also run by `make signoff`) writes the GDS, a LEF abstract with
the supply pins at the feed points, Liberty models at SS and FF for both
modes, the netlist with and without supplies, SPEF per corner and SDC per
mode into `build/views/`, and reads each back with the tool that consumes it.
`make flow-release` writes flow release 1.1 (technology set-up, cell lists,
fitted layer RC, margin ladder, and checksums of the kit files it came from)
into `build/flow_release/`. `doc/integration.rst` is the chip team's note,
`doc/flow_release.rst` the release's, and `doc/release_1.0.rst`,
`doc/release_2.0.rst`, `doc/release_2.1.rst` and `doc/release_2.2.rst` say
what each block release holds.

## Tests

The test command is:

    make test

It runs the model's self-test and checks that the committed bench cases equal
a fresh generation, runs the four-state reset check and the own checks' bad
inputs that need no layout, runs `signoff run signoff/goldenrod_cfr.toml --only
lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches is
judged there on every run), takes the design through synthesis, floorplan and
global placement (`make ci-flow`), runs `signoff --early` on the placed
database, runs `scripts/check_floorplan.tcl`, and then the adaptation-step
ECO's functional checks: `make eco-test` (the patched model's checks, then
design, bench, coverage and mutants of `signoff/goldenrod_cfr_step.toml`),
`make eco-faults`, the cone comparison's cases, the merge-stage timing's bad
inputs, and the fold-length probe with its bad input. `.ci/run` installs what it needs and calls it.

## Tools

- `signoff` (the machine's sign-off command, the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with OpenROAD, Yosys
  (`read_slang` built in) and KLayout
- Verilator 5 and Icarus Verilog
- SymbiYosys with Yices and ABC, for the three proofs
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
| `make eco-sources` | the adaptation-step ECO's sources: `eco/adaptation_step.patch` on a copy of `rtl/`, `model/`, `tb/`, `sim/` and `tests/cases/` in `build/eco/src/` |
| `make eco-patch` | remakes the patch from a changed copy (`ECO_TREE`) |
| `make eco-model`, `make eco-test` | the patched model's checks, then design, bench, coverage and mutants of `signoff/goldenrod_cfr_step.toml` |
| `make eco-faults` | the ECO bench's RTL faults in `eco/faults/`, each of which must fail its run |
| `make eco-merge-timing`, `make eco-merge-timing-fail` | the blend's forms proved equal and timed at SS, alone and in the whole patched design's synthesis, and the bad inputs of these checks |
| `make eco-fold-length`, `make eco-fold-length-fail` | the fold's length and the order of blend and shadow write, from a probe bound into the bench's build of the patched design, and a tree that writes before the blend, which must fail |
| `make eco-synth` | the patched RTL through the release's synthesis, into `build/eco/synth/1_2_yosys.v` |
| `make eco-step` | the ECO on the release's routed database (the `step` variant), through fill, extraction and GDS |
| `make eco-record` | the ECO's picture, and timing at its endpoints before and after |
| `make eco-signoff`, `make eco-own-checks` | the ECO's views, sign-off and the own checks that apply to it |

`build/` is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `goldenrod_cfr.sv` |
| `sim/` | behavioural models of the four macro types |
| `tb/` | the top-level testbench and the four-state and scan-shift benches |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated bench cases and the own checks' bad inputs |
| `tests/formal/`, `tests/bench_faults/` | the mutant proofs and the bench's fault patches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, technology set-up, hook scripts, views and flow release |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, flow release, release note |
| `runs/` | run table and records |
| `eco/` | the adaptation-step ECO: its patch, helpers, bench faults, merge-stage estimate and fold-length probe |
