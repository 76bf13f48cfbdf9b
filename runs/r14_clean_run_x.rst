Run X: clean run of the hold-margin flow
========================================

Run W brought the 16 ps hold margin of the ECO stage and the SLVT swap stage (a46b3fa), but its ``make signoff``
started from run U's global-route database. Run X is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone
at 566c37b, on 12 threads, with an empty build folder and no stop, so that the flow as committed is seen to reach
GDS and a complete sign-off verdict on its own. The clone stood where the sign-off command finds the locked
limits, so its lock check compared them. The later commits of this record change no stage input.

Every stage repeated run W. The logs of global route and detailed route equal run W's (and U's) apart from times
and memory figures, the ECO stage chose the same repairs and the swap stage the same three cells:

.. code-block:: text

   _1046_ OR4x1_ASAP7_75t_R OR4x1_ASAP7_75t_SL
   {g_head_stage\[2\].u_head_stage/_3981_} OA222x2_ASAP7_75t_R OA222x2_ASAP7_75t_SL
   {g_queue_pair\[4\].u_queue_pair/_1513_} AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_SL

The final DEF and netlist are byte for byte run W's, the SPEF differs only in its date line, and of the GDS's
19,731,783 records only the 249 that carry creation dates (one BGNLIB, 248 BGNSTR) differ. The databases up to
the clock tree have the same checksums as run W's; the global-route database differs from run U's in its binary
layout but not in its log.

The sign-off run gave the same verdict and, but for the simulator's run time, the same figures as run W's, and
its lock check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1957 s
   PASS  ir           2 of 2 items passed, 5338 s
   PASS  clocks       16 of 16 items passed, 5365 s
   PASS  routing      5 of 5 items passed, 6122 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snowdon_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL power_ratios: idle 9.4% (limit 15%), partial 54.1% (limit 40%) of full-load standard-cell power 10.88 mW
   own checks: 1 of 8 failed
   make: *** [flow/flow.mk:204: signoff] Error 1

=============================== ====================
figure                          runs W and X
=============================== ====================
setup WNS at SS                 +2.56 ps
hold WNS at FF, SS, TT          +9.50, +18.53, +17.90 ps
port skew at SS                 45.19 ps
clock slew at TT                49.4 ps
IR drop VSS (worst rail)        1.33%, 9.3 mV, at 35.71 mW
placed cells, cell area         113,067, 14,922.7 um2
utilization after routing       58.87%
SLVT share                      19.35%
power ratios idle, partial      9.4%, 54.1% of 10.88 mW
=============================== ====================

The runs/signoff.csv that the run wrote equals the committed one. The own checks gave run W's lines, and only the
partial-load power ratio fails, as listed in signoff/pending, so ``make signoff`` exits non-zero. The hand-off
step read final.spef without a warning in each of its three sessions, and its Liberty models and abstract LEF are
byte for byte run W's.

Stage times on this machine, which also ran six DRC draws on three threads for most of the run, a CI run for
26 minutes and two short probes of the CI steps: synthesis 8 minutes, floorplan, grid and scan swap 3, global
placement 12, stitching and placement 15, clock tree 18, global route 24, detailed route 55, the ECO stage with
its second detailed route 95, the swap stage 17, the final stage and GDS 9, the sign-off run 102 minutes with the own checks beside it, and the hand-off views 8: 6 hours
5 minutes in all.

DRC windows
-----------

The deck runs on 84 of the die's 416 windows in each draw. Since run X's layout is run W's, the draws on run W's
GDS hold for it: ``signoff run --only drc --seed N`` for N = 2 to 11 passed in every draw, and with the default
draw, which picks the same 84 windows in runs W and X, they cover 303 of the 416 windows, as counted by
``scripts/drc_window_count.py`` from the window files:

.. code-block:: text

   build/signoff/snowdon_mcs/drc: 84 windows, 84 of 416 so far
   build/signoff/drc_seed2/drc: 84 windows, 145 of 416 so far
   ...
   build/signoff/drc_seed11/drc: 84 windows, 303 of 416 so far
   covered 303 of 416 windows; not drawn: 113

The draws favour windows with standard cells: 81 of the 113 windows never drawn lie in the four rows over the
SRAMs (rows 9 to 12 of 13), and most of the rest on the east and west edges. Those 113 windows were not checked.
Each new draw added 7 to 16 windows at the end.
