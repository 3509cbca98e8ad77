10: flow release 1.1, the layer fit of run 09
==============================================

Runs 08 and 09 left the layer fit open on one layer: the technology set-up
put M6's capacitance 10.2% and 10.1% under the fit to OpenRCX, against 10%
(``rc_correlation`` in ``signoff/pending``). The set-up's values were run 05's
fit (release 1.0). Release 1.1 takes the whole fit of run 09 into
``flow/rc_fit.tcl`` (e6162a8; ``runs/09_rc_fit.txt``), so every layer and both
wire classes come from one regression. The values are in
``doc/flow_release.rst``; M6 moves from 0.1541 to 0.1714 fF/um, M2 from 0.1115
to 0.1184, and the others by under 5% but M7, which carries 0.2% of the wire.

Run 10
------

A clean checkout of e6162a8 beside the project folder, taken through ``make
grt NUM_CORES=12`` and then ``make signoff NUM_CORES=12 RECORD=--record``. The
synthesized netlist is run 08's once more (``make synth-identity`` passes).

.. code-block:: text

                               run 09         run 10
   place, slow setup (own)     +85.4 ps       +85.1 ps
   place, fast hold (own)      +14.1 ps       +13.4 ps
   tree, slow setup (own)      +59.5 ps       +60.1 ps
   tree, fast hold (own)       +15.0 ps       +15.0 ps
   global route                40.1 / 15.0    40.3 / 15.0 ps setup / hold, no overflow
   setup, SS (sign-off)        +40.8 ps       +40.8 ps
   hold, FF (sign-off)         +10.9 ps       +8.1 ps
   clock-pin slew, TT          58.6 ps        60.2 ps (fails)
   port skew, SS (sign-off)    17.2 ps        20.3 ps
   max slew, SS                271.7 ps       295.3 ps
   IR drop, VDD / VSS          1.72 / 1.28%   1.72 / 1.28%
   power, TT                   72.9 mW        72.9 mW
   RC correlation              1.90% / 4.26%  1.91% / 3.95%
   SLVT share                  3.50%          3.43%
   placed cells                82,258         82,034

The layer fit on run 10's own extraction (``runs/10_rc_fit.txt``) passes on
every judged layer and both wire classes; M6 reads +0.9% (R +0.1%), the
largest gap is M5's capacitance at -3.1%, and the fit explains the extraction
with R^2 of 0.940 and 0.953. The ``rc_correlation`` row can go.

Sign-off read SIGNOFF FAIL, 27 checks passed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.224 ps (at most 60), u_clip.s6_pass[60]_reg/CLK; 1 of 10927 pins over
           fail slew/shift/TT: 60.224 ps (at most 60), u_clip.s6_pass[60]_reg/CLK; 1 of 10927 pins over
   OPEN  rtl          4 of 6 items passed
           note: 479 registers of the RTL have no partner: u_trial.m_product_q[3][4], ...
           note: 263 registers of the final netlist have no partner: _142754_, sym_slot[0], ...

``rtl`` fails as on run 09, on a third layout of the same synthesized netlist,
and stays a tool row. Its retry with ``--only rtl`` on run 09's layout, with the
same signoff (1.6d), gave the same lists. The own check of hold after routing
failed:

.. code-block:: text

   FAIL  route func fast hold: worst slack +8.1 ps, margin 10 ps, difference -1.9 ps
         (u_mapper.points_store.read_data[106]_reg/SI)

Causes
------

**Clock-pin slew.** The ECO printed 64.9 ps at SS after its clock slew round,
with the leaf driver of ``u_clip.s6_pass[60]_reg`` already on SLVT. The
register sat at (108.7, 105.6) um, 86 um from its leaf buffer at (70.4, 57.2),
whose other eight registers lay within 20 um of it; ``u_clip.s4_pass[58]_reg``
hung 85 um from its leaf in the same way and read 62.8 ps. The tree builder
had put each in the nearest cluster of its clip-stage gate. Register-to-leaf
distances on run 10's layout: 19 registers over 40 um, 6 over 50 um, 2 over
75 um; the next worst, ``cor_wr_data[7]_reg`` at 69 um, read 56.8 ps at SS.

**Hold after routing.** In the ECO's session hold was 6.9 ps before the swaps
(setup 20.0 ps) and the setup round left it there; the hold round's 53 cells
gained 0.4 ps, and the SRAM clock round was taken back. The worst paths had no
data cell left to slow: the scan hop from ``u_matched.taps[0][20]_reg`` straight
to the points store's ``read_data[106]_reg/SI`` (8.1 ps in the own check), and
``cor_wr_data[45]_reg`` to the points store's ``write_data_q[45]_reg/D``
through one inverter already on RVT (8.8 ps).

Fixes, tried on run 10's databases (scratch copies, not committed)
-------------------------------------------------------------------

**Far registers** (ca06cb4, ``flow/cts_post.tcl``): a register more than
75 um from its leaf driver gets a BUFx4 of its own beside it, on the same net,
before the gate and port balancing; the balancing's 35 ps rule may then move it
onto a nearer net, and a far buffer left driving nothing is removed. A first
trial at 50 um buffered six registers and the balancing could only bring
``cor_wr_data[7]_reg`` back to +54 ps of the mean, so clk_mod's skew rose from
53.2 to 73.6 ps at SS; the reach went to 75 um, past the 69 um register that
read 56.8 ps. The clock step alone on run 10's placement, own checks of the
tree:

.. code-block:: text

                               run 10         trial (75 um)
   far buffers                 --             2, both moved by the balancing and removed
   tree, slow setup / fast hold  +60.1 / +15.0  +60.1 / +15.0 ps
   clk_mod insertion, SS       299.3..352.6   299.0..337.4 ps (mean 318.8 / 318.5)
   clk_mod skew, SS            53.2 ps        38.3 ps
   port registers, SS          -15.1..+10.9   -14.8..+11.2 ps

**Launch registers** (6abb0ec, ``flow/eco.tcl``): after the hold rounds, the
launching register of each hold path still under the target goes to RVT unless
any of its pins is within 30 ps of the setup target, its D and SI pins
included: a first trial that judged only the output took 362 registers, setup
fell to 36.5 ps and the round was taken back. A round that gains under 0.1 ps
ends them. The ECO alone on run 10's routed database, in its own session:

.. code-block:: text

   eco: before the swaps setup WNS 20.0 ps, hold WNS 6.9 ps
   eco: setup round 1, 237 cells to SLVT, setup 40.8 ps, hold 6.9 ps
   eco: hold round 1, 53 cells to RVT, setup 40.8 ps, hold 7.3 ps
   eco: launch register round 1, 323 registers to RVT, setup 40.8 ps, hold 10.7 ps
   eco: launch register round 2 took back 242 swaps (setup 40.8 ps, hold 10.7 ps, ...)
   eco: SRAM clock round, 6 buffers to SLVT, setup 40.8 ps, hold 10.7 ps

Both go into run 11, a clean checkout of 6abb0ec.

Correction (release 2.2)
------------------------

The ``rtl`` failure described here was not a fault of the command. Its cause
was the project's register names: multi-dimensional unpacked register arrays
that the check's reading of the RTL and the synthesis flattened differently
(``u_final.m_product_q[1][5]`` named a different bit on each side), register
bits that were copies of other registers, and one flop without a name. With
the RTL's names made to agree with the netlist's (spec, *RTL change after run
11*), the check proves a floorplan database of the new netlist equal to the
RTL (11,001 of 11,001 registers, 907 of 907 macro inputs), and run 12 is the
layout it judges (``runs/12_clock_table.rst``). The tool rows and ``make
synth-identity`` are gone.
