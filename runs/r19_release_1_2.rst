Release 1.2 candidate: runs AJ, AK and AL
==========================================

Release 1.2 carries three repairs of release 1.1, in the RTL, the specification, the reference model, the
constraints of mode shift and the flow (752475c):

- A head whose age reaches 255 takes the weight cap of 1023, and equal weights inside an input go to the head
  queued first (an order bit per pair of heads, registered in phase 0 from the time stamps and used as the lowest
  bit of the existing rank compare). The specification states the waiting bound.
- A bad descriptor leaves the capture register in the next cycle even while the hold register is full.
- Mode shift leaves ``scan_en`` free and times it from ``clk`` with the tester's 3 ns, and holds the SE pins of
  the ``clk_reg`` chain at 1.

The bench holds a test for each (``waiting_inputs``, ``waiting_classes`` and ``drop_while_held``, run after
``arrival``, ``idle`` and ``errors`` so that the bench stays at its 12 runs). Each failed on release 1.1's RTL:

.. code-block:: text

   FAIL waiting_inputs at 12912.042 ns: input 5 head queued in slot 704 was not granted by slot 966, the first slot at the cap with priority 15
   FAIL idle+waiting_classes at 30790.254 ns: input 6 class 1 head queued in slot 307 was not granted by slot 2307, bound slot 566, ...
   FAIL drop_while_held at 688.820 ns: input 3 not ready 4 cycles after a bad descriptor was taken with the hold register full

On the repaired RTL they pass at K = 3, 4, 5 and 6. The new mutant draw caught 24 of 30; two new model cases
(capped_order, split_keys) answer the two new survivors, and it catches 26 of 30 again
(runs/function_bench_mutants.rst). The CI step ``scan_enable`` holds mode shift to timing ``scan_en`` and fails
with ``scan_en`` held constant.

Run AJ
------

``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` from a fresh clone of the stage inputs of 752475c (then as
8c0c255), with an empty build folder. Synthesis, floorplan, placement and the clock tree passed (setup -1.88 ps
after the tree). Global route stopped after 934 repair iterations:

.. code-block:: text

   934* | ... | -12.500 | -46360.4 | -302.3 | 960 | u_regs/request_address\[4\]$_SDFF_PP0_/SE
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (12, 126) usage=65526 limit=3300

The flow gives ``scan_en`` its input delay on ``clk`` only, so its paths into the 66 SE pins of the ``clk_reg``
chain took the crossing bound of one core period from the mean clock arrival (771 ps at the reference register),
not the six core cycles that flow/scan_timing.tcl meant to give every SE pin: -27.0 ps on the clock-tree
database. Release 1.1's layout had met it by chance. The flow now bounds those paths, and ``test_mode``'s, to six
core cycles as well, and the same path then has +5,528 ps.

Run AK
------

The same checkout, fast-forwarded to 752475c, and ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` again: the
stages through the clock tree had unchanged inputs and were kept, and the run went on from global route. Global
route 17 minutes (setup -1.42 ps, hold -67.9 ps before the ECO, 5,906 hold buffers), detailed route 29, the ECO
stage 57, the swap stage 8, the threshold stage 10, the final stage and GDS 5: 126 minutes from global route.
The sign-off run took 2 hours (the exception audits of both modes, 36 minutes each, ran one after the other).

.. code-block:: text

   FAIL  crossings    8 of 10 items passed, 1608 s
         fail synchroniser/u_regs.request_toggle: in mode shift, u_regs.ack_toggle to u_regs.u_ack_sync.stage1:
         stage 1 of 2 (u_regs.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds nothing
   SIGNOFF FAIL snowdon_mcs (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack in both modes at every corner (36 items), clocks, electrical, sdc, constrained,
exceptions, IR, power, DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage and mutants. With
the SE pins of chain 31 held at 1 in mode shift, the second stages of the two ``clk_reg`` synchronizers take their
scan input there, so their first stages feed nothing. The crossing entries now give those two crossings for mode
shift as listed with that reason, and keep them as synchronizers in func (52ffac5). On run AK's layout,
``signoff run --only crossings`` with those entries passes 12 of 12 items. The run's report folder was emptied by
run AL before the hand-off reports were copied, so run AK's port-skew, clock-slew and IR figures are not kept;
run AL reads the same layout.

Own checks on run AK's final database:

.. code-block:: text

   PASS scan_structure: 32 chains, 11633 of 11641 flops chained, longest 374 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 446 shift cycles at 10 ns, 2671 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11554 of 11641), target at least 92%
   PASS slvt_share: 1.59% SLVT (1929 of 121133 cells) in final.odb, limit 25%
   FAIL outline: ... equal to the frozen 311.850 x 124.740 um; utilization 53.45% for the present netlist in the frozen core against 52%
   FAIL power_ratios: idle 6.5% (limit 15%), partial 51.1% (limit 40%) of full-load standard-cell power 9.34 mW

The outline stays frozen, since the locked die-area goal fixes it, and the repaired RTL's netlist is larger, so
its starting utilization in that core is 53.45% (signoff/pending). The partial-load ratio stays a listed miss.

=============================== ======================= =======================
figure                          run AI (release 1.1)    run AK (repaired RTL)
=============================== ======================= =======================
synthesized cells               94,803                  100,051
flops                           11,593                  11,641
placed cells                    117,260                 121,133
cell area                       15,183.3 um2            15,617.5 um2
wire length                     796,173 um              810,938 um
setup at SS                     +3.78 ps                +6.50 ps
hold at FF                      +12.06 ps               +12.32 ps
timed endpoints                 50,054                  61,813
full-load standard cells        9.19 mW                 9.34 mW
partial-load ratio              51.2%                   51.1%
idle ratio                      6.7%                    6.5%
total power (estimate)          33.97 mW                34.13 mW
SLVT share                      1.25%                   1.59%
first grant, slot               25, 12 cycles           25, 12 cycles
=============================== ======================= =======================

The timed endpoints rise because mode shift now times the D and SE inputs behind ``scan_en``. Full-load
standard-cell power is 0.15 mW higher, from the larger logic; the release 1.1 aim of at most 9.79 mW still holds.
The total power and the IR drop rest on the SRAMs' typical-only views and are estimates.

Run AL
------

``signoff run`` on run AK's layout in the same checkout at 1a9dc89, with the crossing entries by mode. The machine
was replaced while it ran, and its verdict was lost with it.

Run AM: release 1.2
-------------------

``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` from a clean clone of 27aef85 with an empty build folder:
every stage to GDS, the full sign-off run in both modes at every corner, the own checks and the hand-off views. The
flow took 2 hours 38 minutes to GDS and the sign-off run 93 minutes. The layout equals run AK's in every recorded
figure, so runs/signoff.csv did not change.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 1188 s
   PASS  slack        36 of 36 items passed, 1334 s
   PASS  clocks       16 of 16 items passed, 5428 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS snowdon_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the sign-off run: port skew 35.9 ps at SS, 27.3 ps at TT and 23.0 ps at FF (limit 55.6 ps), clock slew
41.9 ps at TT (limit 60 ps), IR drop 1.20% on VDD and 1.33% on VSS (limit 2.4% at the workload's power), mutants
26 of 30 and 20 of 20, lines 100% and branches 99.5%. In mode shift, ``scan_en`` with the tester's 3 ns input delay
has +5.083 ns of setup slack at SS and +19.5 ps of hold slack at FF, at the SE pins of the ``clk`` chains. The own
checks gave the same lines as on run AK: xcheck, scan structure and shift, clock gating and SLVT share pass, and
outline (53.45%) and power_ratios (partial 51.1%) fail.

The hand-off views were written (GDS, LEF, a Liberty model a corner, netlist, SPEF, SDC, pin order, power and IR
reports). ``make -f flow/flow.mk handoff-arcs lef-readback`` on them passed (16 arcs at each of slow, typical and
fast, none beyond 2% or 2 ps; 1,845 pins, outline and obstructions agree), and both checks failed on their broken
inputs (``handoff-arcs-bad``, ``lef-readback-bad``).

Not checked
-----------

- DRC ran on the deck's default draw of 84 windows only; no other seed was drawn on this layout.
