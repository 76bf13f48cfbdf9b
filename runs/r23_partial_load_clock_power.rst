Clock power at partial load, run AR
===================================

Release 1.3 (run AQ) met every sign-off check, but its own power check gave 53.3% of full-load standard-cell power
at partial load, against 52.1% in run AP and 51.2% in release 1.1 (run AI), the figure at which this miss is
listed:

.. code-block:: text

   FAIL power_ratios: idle 7.3% (limit 15%), partial 53.3% (limit 40%) of full-load standard-cell power 9.53 mW

Where the rise lies
-------------------

Runs AP and AQ share run AO's placement and differ only in the clock-tree stage (flow/cts.tcl and
flow/port_clocks.tcl of 140af36 and d1bca1a). Neither database was kept, so both trees were built again on 12 and 2
threads from this checkout's placement, which equals run AO's: the stage of d1bca1a repeated run AQ's log lines
(62 far-sink buffers below the gates, port registers from -28.1 to +28.8 ps at SS, setup -1.30 ps). The power check
then ran on each tree-stage database with placement parasitics, and ``scripts/clock_power_by_kind.tcl`` split the
clock cells by part and by the step that made them. Standard cells, typical corner, mW, idle / partial / full:

=============================================== ========================= =========================
part                                            tree of run AP            tree of run AQ
=============================================== ========================= =========================
clock tree ahead of the gates                   0.215 / 0.215 / 0.215     0.263 / 0.263 / 0.263
clock tree from the root gate to the unit gates 0.001 / 0.932 / 0.932     0.001 / 1.169 / 1.169
clock tree below the slice gates                0.002 / 0.438 / 1.723     0.002 / 0.481 / 1.848
clock tree below the unit gates                 0.019 / 0.412 / 0.799     0.019 / 0.410 / 0.794
clock gates                                     0.001 / 0.102 / 0.199     0.001 / 0.102 / 0.199
standard cells                                  0.856 / 4.478 / 8.383     0.903 / 4.803 / 8.786
ratios, idle and partial                        10.2%, 53.4%              10.3%, 54.7%
=============================================== ========================= =========================

Every flop and logic part of the units agrees between the two to 0.002 mW, so the whole rise, 0.32 mW at partial
load and 0.40 mW at full load, lies in the clock tree, and 0.29 mW of it in the parts that run whenever any input
is busy. By cell, the tree of run AQ has 95 far-sink buffers against run AP's 33, all BUFx12. The 40 in the trunk
between the root gate and the unit gates take 0.281 mW in every load, and the 9 ahead of the gates 0.055 mW. Read
by instance, each of them spends about 5.4 uW of internal power and under 1 uW on its short output net. They sit
in front of matcher candidate gates, residue-store port gates, queue-pair gates, delay chains and leaf buffers,
which run in every load whatever their gates do. Their sinks lie within 20 um of the buffer, so the BUFx12's
drive is not needed there.

The same reading found more BUFx12 ahead of the unit gates with light loads: 74 of the trunk's and the clk_regs
tree's buffers drive less than 20 fF with placement parasitics, and five of them, in the trunk, drive nothing,
their sinks having moved up the tree. The 12 SRAM clock buffers are BUFx12 driving the 25 to 50 fF of the SRAM
clock pins beside them.

Run AM's layout (equal heads ordered by time stamp, 51.1%) was not rebuilt, so its tree was not compared part by
part. Its RTL differs from release 1.3's, and runs AN and AP, on release 1.3's RTL with release 1.1's tree stage,
gave 52.1%. That point of the rise lies in the RTL or its layouts and is not mended here.

What-if on run AQ's tree
------------------------

The cells of run AQ's tree-stage database were given smaller masters with ``replace_cell``, in turn and
cumulatively, and power was read again with the same activity. Timing was not looked at, so these are power
figures only:

============================================================== ======= ======= ======= =============
change, cumulative                                             idle    partial full    partial ratio
============================================================== ======= ======= ======= =============
run AQ's tree                                                  0.903   4.803   8.786   54.66%
95 far-sink buffers BUFx2                                      0.860   4.527   8.420   53.77%
12 SRAM clock buffers BUFx4                                    0.860   4.484   8.377   53.53%
74 BUFx12 ahead of the unit gates under 20 fF BUFx4            0.787   4.219   8.111   52.01%
6 more between 20 and 40 fF BUFx6f                             0.784   4.203   8.096   51.92%
============================================================== ======= ======= ======= =============

The last row gains 0.09 points and was left out.

The change
----------

The tree stage (a5d4f25, flow/cts.tcl):

- makes each far-sink buffer a BUFx2, or a BUFx4 for a group of more than four sinks;
- makes the SRAM clock buffers BUFx4;
- after the last step that moves gates up the tree, makes every BUFx12 ahead of the unit gates (the clk_regs tree,
  the tree ahead of the root gate and the trunk) that drives less than 20 fF a BUFx4, and then balances the port
  registers again as before;
- removes clock buffers left without a load.

A first form resized the light buffers right after the tree was built, before the gated branches were balanced.
The balancing then diverged (mean arrival at SS from 818 to 1,148 ps over four passes, 415 buffers added and 260
gates moved up), most likely because late gates moved onto the BUFx4 and loaded them, as the BUFx2 chains did in
run AB. It was stopped, and the resizing moved after the last gate moves.

The kept form on this checkout's placement, 12 threads:

.. code-block:: text

   far-sink buffers below the gates: 60 (sinks: {clock gate} 61 buffer 49)
   75 clock buffers ahead of the unit gates made BUFx4
   far-sink buffers after the port registers: 0 (sinks: )
   15 clock buffers without a load removed
   port registers final: 1765, from -28.0 ps (slice_enable\[12\]$_DFF_P_) to +30.0 ps (u_regs/record_read_request\[0\]$_SDFF_PP0_) at SS

Setup after the tree read -2.33 ps at SS (run AQ: -1.30 ps). The power check on this tree-stage database:

.. code-block:: text

   FAIL power_ratios: idle 9.5% (limit 15%), partial 51.8% (limit 40%) of full-load standard-cell power 8.09 mW

against 54.7% for run AQ's tree and 53.4% for run AP's in the same estimate. The clock buffers ahead of the unit gates
fall from 1.430 to 0.865 mW at partial load; the far-sink buffers there take 0.113 mW against 0.336 mW, the SRAM
clock buffers 0.199 against 0.238 mW.

Global route
------------

The first run AR stopped in the global-route stage, after the setup repair, on the incremental route:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 26 GRT-0116

The first global route of the stage had no overflow on any layer. The ECO stage met the same error in run AE and
follows its incremental route with a fresh one. The global-route stage now does the same after the repair and after
each round of hold buffers (70b76d1): the incremental route ends with congestion allowed, and a fresh route follows
that must end without overflow. Where the incremental route found its congestion was not read.

SRAM clocks
-----------

After detailed route the ECO stage started from -48.0 ps of setup and -83.0 ps of hold, the worst hold at the read
address of the residue SRAM of store 2. ``repair_timing -hold`` then ran for about 8,200 iterations, whose worst
endpoints were SRAM input pins throughout, inserted 52 hold buffers and stopped short of its 20 ps margin
(RSZ-0064), and the stage took 79 minutes. Read on the two tree-stage databases at SS with placement parasitics, the SRAM clock pins arrive
later against the mean of the ``clk`` registers than in run AQ's tree:

=============================== ================= =================
SRAM clock pins                 tree of run AQ    tree of run AR
=============================== ================= =================
descriptor SRAMs, pairs 0 to 7  -70.4 to +1.7 ps  -45.6 to +18.3 ps
residue SRAMs, stores 0 to 3    -27.2 to +10.4 ps +22.9 to +49.5 ps
mean of the ``clk`` registers   801.0 ps          837.4 ps
=============================== ================= =================

The taps are chosen by arrival with a BUFx12's delay before the light buffers are resized, and nothing chooses them
again after it, so the BUFx4 at the SRAM pins and the resized buffers above them both make the SRAM clocks late,
and their input pins then carry the worst hold misses into the ECO stage. This was found while run AR was in its ECO stage and is not mended
in run AR.

Run AR
------

One build folder, empty at the start, in this checkout on 12 threads: ``make -f flow/flow.mk build/flow/4_cts.odb``
with the stage inputs of d1bca1a (synthesis to placement, 19 minutes), the clock tree of a5d4f25 (16 minutes), and
``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` at 70b76d1 from global route on: global route 17 minutes,
detailed route 28, the ECO stage 79, the swap, threshold and final stages with GDS 29, and the sign-off run, own
checks and hand-off views 2 hours 16 minutes.

=============================================== ==================
flow figure                                     run AR
=============================================== ==================
setup at SS after global route                  -11.25 ps
setup and hold at the ECO stage's start         -48.02 ps, -82.96 ps
hold buffers before detailed route              5,397
ECO stage, repair_timing -hold                  52 buffers, then 1 by the stage's own rounds
SLVT swaps                                      3 cells
worst setup at SS, flow's final                 +6.30 ps
worst hold at FF, flow's final                  +9.77 ps (the stage aims at 12 ps)
router markers after the ECO reroute            0
=============================================== ==================

The sign-off run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1954 s
   PASS  slack        36 of 36 items passed, 1959 s
   PASS  power        4 of 4 items passed, 2084 s
   PASS  clocks       16 of 16 items passed, 7329 s
   PASS  ir           2 of 2 items passed, 7583 s
   PASS  routing      5 of 5 items passed, 7844 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS snowdon_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Seven of the 28 lines are shown; the other 21 passed as well. Among the items:

.. code-block:: text

   port_skew/func/SS/clk | 0.041605 ns (at most 0.05555), ...; 0 of 1765 port registers over
   port_skew/func/TT/clk | 0.042364 ns (at most 0.05555), ...; 0 of 1765 port registers over
   port_skew/func/FF/clk | 0.04192 ns (at most 0.05555), ...; 0 of 1765 port registers over
   slew/func/TT | 59.331 ps (at most 60), slice_enable[13]$_DFF_P_/CLK; 0 of 11641 pins over
   slew/func/SS | 0 pins over; worst u_matcher/_18798_/A2 0.2517 ns (at most 0.32)
   drop/VDD | 1.1959 % (at most 2.4), 8.37 mV at g_queue_pair[7].u_queue_pair/u_sram/u_macro (294.56, 101.712)
   drop/VSS | 1.1994 % (at most 2.4), 8.4 mV at sram_clock_0 (27.027, 122.58)

The own checks on the final database:

.. code-block:: text

   PASS outline: outline die 311.850 x 124.740 um, 2.5000:1 against 2.5:1, equal to the frozen 311.850 x 124.740 um; utilization 52.24% for the present netlist in the frozen core against 52% (now 60.18% with taps and repair, without fill)
   FAIL power_ratios: idle 6.3% (limit 15%), partial 50.7% (limit 40%) of full-load standard-cell power 8.91 mW
   PASS scan_structure: 32 chains, 11633 of 11641 flops chained, longest 374 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 446 shift cycles at 10 ns, 2671 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11554 of 11641), target at least 92%
   PASS slvt_share: 1.89% SLVT (2283 of 120575 cells) in final.odb, limit 25%
   PASS xcheck: 0 unknown control output samples in 555 core and 153 register cycles after reset acted, 0 other problems

The power check by part, routed netlist with its parasitics, mW, idle / partial / full:

=============================================== ========================= =========================
part                                            release 1.1, run AI       release 1.4, run AR
=============================================== ========================= =========================
clock tree ahead of the gates                   0.292 / 0.292 / 0.292     0.222 / 0.222 / 0.222
clock tree from the root gate to the unit gates 0.001 / 1.230 / 1.230     0.001 / 0.993 / 0.993
clock tree below the slice gates                0.002 / 0.483 / 2.095     0.002 / 0.537 / 2.116
clock tree below the unit gates                 0.020 / 0.455 / 0.895     0.019 / 0.456 / 0.884
clock gates                                     0.001 / 0.107 / 0.222     0.001 / 0.110 / 0.224
standard cells                                  0.619 / 4.701 / 9.185     0.565 / 4.516 / 8.905
ratios, idle and partial                        6.7%, 51.2%               6.3%, 50.7%
=============================================== ========================= =========================

Run AQ's routed figures by part were not kept; its totals were 0.70 / 5.08 / 9.53 mW. The partial run's inputs
were accepted at 100.2% of line rate over the window, with 12.49 copies served a slot.

=============================== ======================= =======================
figure                          release 1.3, run AQ     release 1.4, run AR
=============================== ======================= =======================
setup at SS, sign-off           +2.61 ps                +6.3 ps
hold at FF, sign-off            +14.09 ps               +9.8 ps
port skew at SS / TT / FF       44.6 / 26.3 / 24.6 ps   41.6 ps / 42.4 ps / 41.9 ps
clock slew at TT                44.6 ps                 59.3 ps
placed cells                    118,325                 120,575
full-load standard cells        9.53 mW                 8.91 mW
partial-load ratio              53.3%                   50.7%
idle ratio                      7.3%                    6.3%
SLVT share                      1.65%                   1.89%
starting utilization            52.24%                  52.24%
IR drop, VDD / VSS              1.20% / 1.33%           1.20% / 1.20%
=============================== ======================= =======================

Two figures came close to their limits or moved away from run AQ's. The clock slew at TT is 59.3 ps against the
specification's 60 ps (run AQ: 44.6 ps), at ``slice_enable[13]``. Its clock comes from ``clkbuf_3_5__f_clk_regs``,
a leaf of the clk_regs tree that the light-buffer step made a BUFx4: it drives 10 sinks, the farthest about 35 um
away, under 20 fF in the placement estimate but more once routed. Port skew is 41.6 ps at SS, better than run AQ's
44.6 ps, but 42.4 ps at TT and 41.9 ps at FF against 26.3 and 24.6 ps. The mean ``clk`` arrival is 771, 551 and
427 ps at SS, TT and FF (run AQ: 708, 515 and 407 ps). The hand-off views were written, and ``make -f flow/flow.mk handoff-arcs lef-readback`` on them passed: 16
arcs at each of slow, typical and fast, none beyond 2% or 2 ps, the checks equal to 0.01 ps and the models'
clock-to-output arcs 0.8 to 1.9 ps faster than the netlist's (``reg_rdata[0]`` at slow the most); the LEF's 1,845
pins, outline and obstructions agree with the pin order and the DEF. The broken-input runs of these two checks
were not repeated.

What stays open
---------------

- The partial-load ratio, 50.7% against the specification's 40%.
- The SRAM clock taps are chosen before the light buffers are resized, so the SRAM clocks arrive 25 to 50 ps later
  against the mean than in run AQ, and the hold at the SRAM input pins costs the ECO stage 79 minutes. Choosing the
  taps again after the resizing is the likely mend; it was not tried.
- The hold margin inside the block is +9.8 ps at FF against the 12 ps that the flow aims at for the top's flat
  timing (run AQ: +14.1 ps).
- The clock slew at TT has 0.7 ps left to the specification's 60 ps, and port skew at TT and FF is larger than in
  run AQ. The light-buffer step judges a leaf by its placement-estimate load alone; a leaf with sinks spread over
  tens of microns needs its routed load, or a bound on the spread, before it becomes a BUFx4. Not tried.
- Only the default DRC draw ran on this layout.
