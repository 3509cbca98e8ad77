13: hold buffers on the routed database (release 2.3)
======================================================

Run 12 left one own check open: hold after routing read +8.7 ps at FF on the
path from the ``scan_in_frm[1]`` port to ``packet_payload[222]_reg/SI``,
against the project's 10 ps margin. Every cell on the path (two hold buffers
from the clock step and the port buffer) was already RVT, the capture register
is clocked 22.1 ps after the port budget's reference, and a capture flop of
another drive or flavour gained at most 1.9 ps in a trial on run 12's routed
database (SDFHx4 of another footprint, which would need a new route anyway).
Run 13 adds hold buffers to the ECO stage.

What changed
------------

* ``flow/eco.tcl`` reads its extraction once for each corner (it read it once
  for all, as the stock final report does).
* After the Vt swaps, every endpoint still under the hold target (15 ps, the
  margin and the guard) gets up to three ``BUFx2_ASAP7_75t_R`` in front of the
  pin, while its setup slack stays 30 ps above the setup target. The session
  that chooses them inserts them on its own copy and reads the slack again,
  with the new nets not yet extracted.
* ``flow/eco_apply.tcl`` applies the swaps, inserts the buffers, places them
  with every other cell locked, and routes the design again from its guides
  (incremental global route, detailed route, antenna repair), then fills.

Routing from the guides
-----------------------

The first two tries kept the wires of every net that the buffers did not
touch. Both stopped in the router's third pass with DRT-1231, no access point
at ``u_trial.taps[137]_reg/SI``, after 38 and 35 minutes. The first took the
nets to strip by their timing names, which need not match the database's; the
second took them by database name and also stripped the nets of the 226 cells
within a micron of a buffer in its row (593 nets). The stopped cell had no
buffer within 5 um, and its wires were intact. The stage now destroys every signal and clock wire and lets the
router work from the guides, as the route stage does.

How run 13 was made
-------------------

Run 13 was made in run 12's checkout, brought to 1826863, with ``make signoff
NUM_CORES=12 RECORD=--record`` over run 12's build folder (a copy of it). The
stage keys of synthesis to detailed routing matched run 12's, so those stages
were not redone; the ECO stage, the final stage, the picture, the views,
sign-off and the own checks were. The adaptation-step ECO, which ``make
signoff`` now runs after the release's checks, was run apart in a second
checkout (``runs/eco_adaptation_step.rst``).

The ECO session
---------------

.. code-block:: text

   eco: before the swaps setup WNS 29.0 ps, hold WNS 5.8 ps
   eco: setup round 1, 65 cells to SLVT, setup 40.7 ps, hold 5.8 ps
   eco: hold round 1, 15 cells to RVT, setup 40.7 ps, hold 5.8 ps
   eco: launch register round 1, 201 registers to RVT, setup 40.7 ps, hold 5.8 ps: {u_trial.s_rounded_i\[1\]_reg} ...
   eco: hold endpoint packet_payload[222]_reg/SI, 1 buffers, hold 5.8 to 16.6 ps, setup 1027.8 to 1001.5 ps
   eco: 78 endpoints get hold buffers; hold WNS 13.4 ps with them, setup WNS 40.7 ps
   eco: 282 cells swapped; setup WNS 40.7 ps, hold WNS 13.4 ps
   eco_apply: 80 hold buffers on 78 endpoints
   eco_apply: wires of 81488 nets destroyed

With the extraction read for each corner, the session's hold figures still
lie about 3 ps under sign-off's on the worst path (5.8 against 8.7 ps in run
12), so the 15 ps target reached 78 endpoints, 67 of them scan inputs, most
between 14 and 15 ps. One endpoint (``u_matched.m_product_i[167]_reg/SI``) took three
buffers. Detailed routing from the guides took 46 minutes at 12 threads and
ended with no violation.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off unless named)
     - run 12
     - run 13
     - limit
   * - hold slack, FF
     - +8.7 ps
     - +12.2 ps
     - 0 ps
   * - stage margin, hold after routing (own check)
     - +8.7 ps
     - +12.2 ps (``u_fold.norm_sum_i[9]_reg/SI``)
     - 10 ps
   * - setup slack, SS
     - +40.7 ps
     - +40.4 ps
     - 0 ps
   * - stage margin, setup after routing (own check)
     - +40.7 ps
     - +40.4 ps
     - 30 ps
   * - clk_mod insertion at SS, latest register, and skew
     - 304.1 ps, 50.5 ps
     - 303.2 ps, 49.7 ps
     - 320 ps, 80 ps
   * - tree slew after routing, SS / FF (own clock report)
     - 51.8 / 43.2 ps
     - 51.2 / 42.9 ps
     - 60 ps
   * - max slew at SS
     - 310.0 ps
     - 309.4 ps
     - 320 ps
   * - placed cells
     - 81,106
     - 81,186
     - 100,000
   * - RC correlation, arrival / data path (own check), mean and worst
     - 1.99 / 4.32%, 1.47 / 4.60%
     - 2.00 / 4.61%, 1.51 / 5.02%
     - 5%, 10%

Sign-off: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record. Every own check passed, with nothing left in
``signoff/pending``.

What was not checked
--------------------

* The RC correlation compares the global-route database, with the ECO's Vt
  swaps, against the extraction; the 80 hold buffers are only on the
  extracted side. The 500 worst setup paths matched by endpoint, 500 of 500.
* The routing was made again from the guides, so every net's wires differ
  from run 12's. Timing, slew and the clock tree figures moved by under 1 ps
  each, as the table shows.
