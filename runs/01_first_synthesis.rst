01: first synthesis and placement at SPAN 8
===========================================

The first synthesis of the whole RTL, at the planned span of 8 symbols, with
the stock ORFS mapping script (ABC_AREA = 0), gave:

.. code-block:: text

   standard cells          100353
   without buffers, ties   94421
   flops                   10285
   clock gates             43
   macros                  9
   SLVT share              13.6%

The three filters and the clip take about three quarters of the cells (trial
20,368, matched 21,453, final 20,155 and clip 6,559 generic cells before
mapping), almost all in their 33 multipliers. The outline sized at 54% came
out at 216.4 x 173.3 um.

Placement repair at the 80 ps margin stopped with RSZ-0062. Timed afterwards at
SS with placement parasitics, the design missed by 261 ps, with 1,028 failing
endpoints spread over every multiplier and adder tree:

.. code-block:: text

   endpoints  worst (ps)  registers
        8       -261      u_matched.total_q
       51       -259      u_final.m_product_q
       61       -255      u_trial.m_product_i
      200       -210      u_centroid.g_pair (pair macro write data)
       14       -245      u_fold.product_q

Every worst path ended in a ripple carry chain of 15 to 20 MAJ or OA21 cells
(about 30 ps each), so the multipliers' final adders and the 25-bit sums were
mapped as ripple adders. Synthesized alone and buffered with ideal wires, the
trial filter missed by 57 ps with the stock script and passed by 74 ps with the
ORFS area script, whose mapping keeps the prefix carries; the matched filter,
clip and fold passed by 74, 94 and 133 ps with it.

Decisions:

* No span in the accepted range comes within 10% of the planned 50,000 cells.
  SPAN 6 is the nearest and is now the design's span (run 02).
* Synthesis uses the ORFS area script (ABC_AREA = 1).

Run from the working tree of commit b129629 (RTL at SPAN 8), flow scripts
before their first commit; the timing figures come from our own OpenSTA query
of 3_4_place_resized.odb.
