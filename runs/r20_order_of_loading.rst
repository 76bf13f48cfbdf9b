Outline attempt 1: order of loading, run AN
===========================================

Release 1.2 orders equal weights inside an input by time stamp: an order bit for each pair of heads, registered in
phase 0 from the difference of the two 16-bit stamps. At K = 3 that is 48 16-bit subtractors, and synthesis gave
5,248 more cells than release 1.1 (100,051 against 94,803). The frozen outline, which the locked die-area goal
fixes, then gives 53.45% starting utilization against the specification's 52% (run AM, own check outline).

Attempt 1 keeps the order bit and its place in the rank compare, but sets it when a head is loaded instead of
computing it from the stamps: the head loaded first goes ahead, and of a refill and a direct load at one edge the
refilled head, whose descriptor was queued earlier (8ec5103). The bits sit on the age clock, which already runs
at every load. A head at the cap then loses its input's nomination only to a head at the cap loaded before it, at
most K - 1 of them, so the specification's waiting bound falls from 1,377 to 33 slots at priority 15 at K = 3
(1456825). The reference model follows, five regenerated cases change where ties were decided by stamp, and the
new case load_order has a head loaded directly go ahead of a refilled head queued before it (2920d5a).

Floorplan check on the synthesized netlists (``make check-floorplan`` on 2_floorplan.odb):

.. code-block:: text

   27aef85  FAIL utilization  53.45% for the present netlist in the frozen core against 52%
   8ec5103  PASS utilization  52.24% for the present netlist in the frozen core against 52%

=============================== ======================= =======================
figure                          27aef85 (run AM)        8ec5103 (run AN)
=============================== ======================= =======================
synthesized cells               100,051                 95,715
head stages, area               6,800.8 um2             6,358.6 um2
starting utilization            53.45%                  52.24%
=============================== ======================= =======================

The bench with the regenerated cases passes on the new RTL (16 of 16 items, ``make bench``). The same cases fail
on the RTL of 27aef85, first in fanout_split (``BENCH FAIL: 20 problems in test cases``), so the cases tell the two
orders apart.

Run AN is ``make -f flow/flow.mk build/flow/final.gds NUM_CORES=12`` from a clean clone of 8ec5103, and then, in the
same checkout fast-forwarded to 2920d5a, whose stage inputs are the same, ``make signoff NUM_CORES=12
SIGNOFF_RECORD=--record``. The flow reached GDS in 2 hours 37 minutes, with the flow's own final timing at setup
+5.36 ps and hold +12.81 ps. The sign-off run passed slack in both modes at every corner (36 items), crossings, IR,
power, DRC, LVS, equivalence, gate-level simulation, bench, coverage and mutants (26 of 30, the same four
survivors as run AM), clocks, constraints and exceptions, and failed the electrical check on one pin:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1609 s
         fail slew/func/SS: 1 pins over; worst g_residue_store[3].u_residue_store/_1597_/B 0.3395 ns (at most 0.32)

Every other check passed:

.. code-block:: text

   SIGNOFF FAIL snowdon_mcs (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS outline: ... utilization 52.24% for the present netlist in the frozen core against 52% (now 59.74% with taps and repair, without fill)
   FAIL power_ratios: idle 7.0% (limit 15%), partial 52.1% (limit 40%) of full-load standard-cell power 9.28 mW

=============================== ======================= =======================
figure                          run AM                  run AN
=============================== ======================= =======================
setup at SS                     +6.50 ps                +5.36 ps
hold at FF                      +12.32 ps               +12.81 ps
placed cells                    121,133                 117,868
cell area                       15,617.5 um2            15,243.0 um2
wire length                     810,938 um              794,187 um
full-load standard cells        9.34 mW                 9.28 mW
partial-load ratio              51.1%                   52.1%
idle ratio                      6.5%                    7.0%
total power (estimate)          34.13 mW                34.06 mW
SLVT share                      1.59%                   2.00%
starting utilization            53.45%                  52.24%
=============================== ======================= =======================

The record written by this run (``--record``) was not committed, since the layout is not signed off; runs/signoff.csv
stays run AK's, which run AM repeated. The partial-load ratio rises by one point, while full-load power falls.

The pin's net is a constant 0: synthesis gave one TIELOx1 cell in the register block to ten inputs across the die,
among them one in each residue store, and no stage of the flow splits a tie cell's fanout, so the wire to the far
residue store has 0.34 ns of slew at every corner. Run AM's netlist has the same net with the same loads, and its placement kept it within the limit.
The fix for the next run is ``repair_tie_fanout`` after global placement, which gives each load a tie cell beside
it; it changes a stage input, so it needs a new layout run, which this record does not include.

The bench and regenerated cases also pass at K = 4, 5 and 6 (``make other-k`` at 982bb4a).
