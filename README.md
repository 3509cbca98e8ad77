# Goldenrod-CFR

Goldenrod-CFR is the APSK pre-clipper and constellation predistorter of one
carrier of a DVB-S2X gateway modulator. It maps 8-bit APSK labels from the
framer to corrected constellation points, clips the peaks of a trial
root-raised-cosine waveform, projects the clip error back onto the symbols and
shapes the result into one complex sample per 1.0 GHz cycle. Per-context error
sums, folded once per 1,440-symbol block, keep the corrections tracking the
clipper while it clips only the peaks. It is one flat block, `goldenrod_cfr`, on
ASAP7 with nine SRAM macros, taken through OpenROAD-flow-scripts.

![Routed layout](doc/images/goldenrod_cfr_routed.png)

The picture is the routed design of run 13, written by `make picture` from
`6_final.odb`: frame-store register files on the west edge, points and
corrections stores on the north edge in the west half, the tap store north in
the middle, and the four centroid macros on the south edge, flush east.

**Status: SIGNOFF PASS.** Run 13 (release 2.3) passes 29 checks of sign-off;
frozen, antenna, rebuilt, levels and record have nothing to judge. Every own
check passes, and `signoff/pending` holds no row for the release (only the
ECO's, below). Run 13 closes the last open item of release 2.2: hold after
routing now meets the project's 10 ps margin
(+12.2 ps at FF, from +8.7 ps), since the ECO stage puts a delay buffer in front
of each endpoint still under the hold target and routes the design again
(`runs/13_hold_buffers.rst`). The RTL, netlist, placement and clock tree are
release 2.2's (run 12, `runs/12_clock_table.rst`). Releases 1.0 (run 06b), 2.0
(run 09), 2.1 (run 11b), 2.2 (run 12) and 2.3 (run 13) are described in
`doc/release_1.0.rst` to `doc/release_2.3.rst`.

**ECO 1 (adaptation step): not signed off.** The specification's adaptation
step (*Adaptation*) is a functional ECO in `eco/`: a patch of the RTL, model,
bench and cases that `make eco-sources` applies to a copy of the frozen
sources, verified by `make eco-test` (design, bench, coverage, mutants of
`signoff/goldenrod_cfr_step.toml`), `make eco-faults` and `make
eco-fold-length`, all part of `make test`. `make eco-step` makes it on the
release's routed database (the `step` variant), and `make signoff` runs the
ECO's sign-off and own checks after the release's. The blend now has a cycle
of its own after the fold's merge (129 more flops, no more cycles a fold). On
release 2.3's database the placed and repaired ECO meets setup at placement
estimates (+40.1 ps against the 40 ps target, from -453.0 ps on release 2.2
with the blend in the merge cycle), with 5,693 cells added, 576 released cells
removed and none moved. It does not route: in run 15 the step's global route
ended after 2 h 27 min with a total overflow of 25,795 (817,435 um of wire
against 501,498 um in the release's own; run 14, on another machine, ended
with 27,555), so detailed routing is not started
and the ECO is not signed off. `make signoff` still runs the ECO's
sign-off and own checks; the checks of the layout fail for want of it and are
listed in `signoff/pending`, so the ECO's verdict is SIGNOFF OPEN
(`runs/eco_adaptation_step.rst`).

## Targets and results

Figures are from run 13 (`runs/13_hold_buffers.rst`), whose stages up to
detailed routing are run 12's, unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clk_mod setup, slow corner | 1.0 GHz, 30 ps uncertainty, 5% derates | +40.4 ps at SS in func (sign-off, extracted); shift +463.4 ps | 13 |
| hold, every corner | 8 ps uncertainty | +12.2 ps at FF; 36 of 36 slack items pass | 13 |
| clk_frm setup | 625 MHz | met with the rest of `slack` | 13 |
| stage margins, setup | non-negative against 80 / 50 / 30 ps | +86.1 / +59.8 / +40.4 ps | 13 |
| stage margins, hold | 10 ps (the project's) | +13.2 / +15.0 / +12.2 ps (placement with ideal clocks, tree, routing) | 13 |
| SLVT share | at most 32% of instances | 4.68% (3,798 of 81,186) on the final netlist | 13 |
| RC correlation | 500 worst paths within 5%, none beyond 10% | arrival: mean 2.00%, worst 4.61%; data path from the startpoint pin: mean 1.51%, worst 5.02%; 500 of 500 endpoints matched | 13 |
| layer fit | every layer within 10% of the fit to OpenRCX | every judged layer and wire class within 3.3% (M4 resistance -3.3%, M6 capacitance +3.2%) | 13 |
| clock insertion at SS, latest register | 320 ps on clk_mod, 220 ps on clk_frm | 303.2 ps (mean 282.6) and 197.3 ps (mean 182.7), sign-off's sink arrivals; the own clock report judges both after the tree and after routing (303.2 and 197.3 ps routed) | 13 |
| clock skew at SS | 80 ps | 49.7 ps on clk_mod, 20.4 ps on clk_frm | 13 |
| slew at every pin of the tree | 60 ps at every corner | 51.2 ps at SS at a leaf buffer's input after routing (own clock report, every tree pin, each corner and mode; 44.9 ps after the tree); register clock pins 44.8 ps at TT (sign-off) | 13 |
| port registers | within 30 ps of the mean arrival (review R5); sign-off 50 ps | 17.8 ps at SS (sign-off) | 13 |
| max slew | the kit's 320 ps | 309.4 ps at SS | 13 |
| throughput | one symbol per 2 cycles, one sample per cycle | 2,000 cycles per 1,000 symbols, 1,000 samples per 1,000 cycles | 13, bench `workload` |
| latency | at most 64 + 3(S - 8) = 58 cycles at S = 6 | 57 cycles | 13, bench `workload` |
| shaping-filter span | 6 to 10 symbols | 6 | `rtl/cfr_pkg.sv` |
| size | about 50,000 cells (estimate), 100,000 locked | 77,281 after synthesis (72,395 without buffers and ties), 81,186 placed | 13 |
| outline | 1.25:1, long side east-west, 54% at the start, fixed at freeze | die 198.990 x 159.300 um (31,699 um2, aspect 1.249), 57.2% at the end | 13 |
| power | -- | 74.1 mW on the workload at 1 GHz, 44.8 mW of it in the macros (estimate) | 13 |
| static IR drop | 3% per rail | 1.72% (12.1 mV) on VDD, 1.41% on VSS | 13 |
| DRC | no class beyond a stock block's | none | 13 |
| LVS, routing | clean | LVS 7 of 7, routing 6 of 6, no router marker | 13 |
| RTL against layout | proved equal | `rtl` 6 of 6, `equiv` 6 of 6 | 13 |
| coverage, mutants | 90% of lines and branches; 85% / 70% of mutants | 99.7% lines, 98.8% branches; 100% and 95% of mutants (30 of 30, 19 of 20) | 13 |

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

- **Hold after routing, project margin** (run 13): run 12 read +8.7 ps at FF
  on the path from the `scan_in_frm[1]` port to `packet_payload[222]_reg/SI`,
  a path of RVT cells into a register clocked 22.1 ps after the port budget's
  reference, which no Vt swap could slow. The ECO stage now gives each endpoint
  still under the 15 ps hold target a `BUFx2` (RVT) in front of its pin, places
  the buffers with every other cell locked and routes the design again from
  its guides: 80 buffers on 78 endpoints, +12.2 ps. Two tries that kept the
  untouched wires stopped in detailed routing with DRT-1231.

Open:

- **ECO 1 (adaptation step)**: the blend now has a cycle of its own after the
  fold's merge (129 new flops, no extra fold cycle), which takes the released
  slot select out of its path. Placed and repaired on release 2.3, the merge
  stage meets setup at placement estimates (+40.1 ps, from -453.0 ps on release
  2.2). The layout does not route: the new cells pile up in a wedge along the
  corrections store's east edge. Two congestion passes of a global route of
  the placed patch left a total overflow of 33,886 on release 2.2 and 33,453
  on release 2.3 (run 14), with 47% more wire than the release, and the step's
  own global route, which the router starts again each time it drops a clock
  net's non-default rule, left 25,795 after 2 h 27 min in run 15 (27,555 in
  run 14, on another machine). Each check
  of the ECO layout stands in `signoff/pending` until it routes. A smaller
  patch (one adder for each half-lane) placed in free sites beside the
  `fold_cor_data` registers is the next step. The functional change is
  verified; the physical ECO is open (`runs/eco_adaptation_step.rst`).

Weak points (none fails a check):

- Max slew is 309.4 ps at SS against 320 ps, at a scan output's port buffer.
- clk_mod's skew after routing is 49.7 ps at SS (run 11: 42.5 ps): splitting
  the slowest tree nets between two buffers made their leaves later.
- The clock-report insertion and port figures, like every figure that rests
  on the SRAMs' typical-only views, are estimates.
- The ECO stage routes the whole design again when it adds hold buffers, which
  adds about 46 minutes at 12 threads to a build; its session reads hold about
  3 ps under sign-off on the worst path, so it buffers more endpoints than the
  margin alone would need (78, most between 14 and 15 ps).
- The RC correlation's global-route side has the ECO's Vt swaps but not its
  hold buffers.
- Detailed routing does not repeat from one clean build to the next, even on
  one machine at a fixed thread count: runs 15 and 16 placed the same cells in
  the same places and wrote the same global-route guides, but from the tree on listed
  the cells on the supply nets in another order, and their detailed routes
  differed (setup +39.8 and +35.4 ps; see *Sign-off*).

## Sign-off

    make signoff

rebuilds the layout from the committed files (each stage is redone when the
content of its inputs changes), writes the hand-off views, runs `signoff run
signoff/goldenrod_cfr.toml` (every check, both modes, both corners) into
`build/signoff/goldenrod_cfr/`, and then the project's own checks (`make
own-checks`). It then makes the adaptation-step ECO on that layout and judges
it with its own configuration and own checks (`make eco-signoff`, into
`build/signoff/goldenrod_cfr_step/`); the ECO has its own verdict. The ECO
does not route yet (*ECO 1* below): its step stops after a global route that
leaves overflow, and writes the route's figures to
`build/eco/step/global_route.txt`. Its sign-off and own checks still run, and
the checks of the layout fail for want of it. `signoff/pending` lists each of
those failures with the overflow (the own key `eco_route`, and a
`goldenrod_cfr_step:CHECK` row for each check of signoff), so the ECO's verdict
is SIGNOFF OPEN, and `make signoff` exits 0 when the release passes and
nothing fails that the list does not name. A failure it does not name, or a
crash, still fails `make signoff`. The step's global route can take hours on
the patch: after each round of 30 congestion passes that leaves overflow, the
router drops a clock net's non-default rule and starts again; in run 14 it
took 2 h 45 min and in run 15 2 h 27 min, so `make signoff` waits that long
after the release's verdict.
`RECORD=--record` renews `runs/signoff.csv`. Only the verdict SIGNOFF PASS is
signed off. Keep `NUM_CORES` the same from run to run: it is
one of the settings that the stage keys hold.

From one clock-tree database, the routes repeat exactly on one machine at a
fixed thread count: run 11's global route and detailed route, redone from its
clock-tree database at 12 threads on the same machine (the first under a load of about 11, the second
under about 20), wrote databases identical to run 11's, byte for byte
(`5_1_grt.odb` and `5_2_route.odb`). A clean `make signoff NUM_CORES=12` of
473ec8e on another machine repeated placement (+85.1 ps) and the tree (+60.1
ps) exactly, but its detailed route did not: setup before the ECO's swaps
read 27.9 ps against run 11b's 32.0, and after the ECO +40.2 against +42.0
ps, hold +12.9 against +12.7 ps, clock-pin slew 55.4 against 53.7 ps. Its
databases are not at hand, so whether global route already differed there is
not known.
Run 13 was made over a copy of run 12's build folder: the keys of every stage
up to detailed routing matched, so only the ECO stage and what follows it were
redone. Run 14 rebuilt release 2.3 from an empty build folder at 12 threads
(`make final`, 2 h 0 min, then `make picture views`, `signoff run
signoff/goldenrod_cfr.toml` and `make own-checks`, the steps of `make
signoff`): SIGNOFF PASS with 29 checks passed, and run 13's figures exactly
(placement +86.1 ps, global-route wire 501,498 um, setup +40.4 ps, hold
+12.2 ps, SLVT share 4.68%, RC correlation mean 2.00% and worst 4.61%);
`lock` had nothing to compare in that checkout. Run 15 did the same on
another machine (`make final NUM_CORES=12`, 1 h 47 min): SIGNOFF PASS with 29
checks passed and every own check passing. Placement (+86.1 ps), the tree
(+59.8 ps) and the global route (501,498 um) repeated run 13's figures; the
detailed route did not: setup +39.8 ps against +40.4, hold +13.5 ps against
+12.2 at FF, 376,831 um of wire against 376,461, SLVT share 4.66% against
4.68%, RC correlation mean 1.95% and worst 4.19%. The ECO's step on it then
ran as `make eco-step-route` and `make eco-signoff` (*ECO 1* below, and
`runs/eco_adaptation_step.rst`). Run 16 was `make signoff NUM_CORES=12` as one
command, on a clean checkout with an empty build folder, on the machine of run
15: the release's sign-off gave SIGNOFF PASS with 29 checks passed, and every
own check passed. Its placement database was run 15's byte for byte; its
databases after the tree and after global routing, written as DEF, differed
from run 15's only in the order of the cells on the supply nets, and its
global-route log only in run times (501,498 um); the route guides were the
same. The detailed route differed
again: setup +35.4 ps against +39.8, hold +13.4 ps against +13.5 at FF, 376,880
um of wire against 376,831, SLVT share 4.67%, RC correlation mean 2.00% and
worst 4.23%. The ECO's step on it reached +34.8 ps after repair at placement
estimates (short of its 40 ps target), and its global route left a total
overflow of 27,872 after about 2 h 50 min; the ECO's sign-off read SIGNOFF
OPEN with its six own checks OPEN as listed, and `make signoff` exited 0 after
5 h 42 min.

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
`doc/release_2.0.rst`, `doc/release_2.1.rst`, `doc/release_2.2.rst` and `doc/release_2.3.rst` say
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
`make eco-faults`, the cone comparison's cases, the global-route figure
reader's cases, the merge-stage timing's bad inputs, and the fold-length probe
with its bad input. `.ci/run` installs what it needs and calls it.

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
| `make eco-step-route` | the ECO's synthesis (`make eco-synth`), then the ECO on the release's routed database (the `step` variant) up to its global route, and its detailed route when the global route leaves no overflow; the route's figures go to `build/eco/step/global_route.txt` |
| `make eco-step` | the same, then fill, extraction and GDS; fails when the layout is not routed |
| `make eco-route-figures-cases` | the reader of the step's global-route figures (`flow/grt_figures.tcl`) on hand-written reports, two of which must fail |
| `make eco-record` | the ECO's picture, and timing at its endpoints before and after |
| `make eco-signoff`, `make eco-own-checks`, `make eco-floorplan` | the ECO's views, sign-off and the own checks that apply to it: scan shift, stage margins after routing, clock report, SLVT share, layer fit, and the floorplan and scan check against the release's floorplan; without a routed ECO layout the sign-off and own checks still run, and their failures are open only where `signoff/pending` lists them |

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
