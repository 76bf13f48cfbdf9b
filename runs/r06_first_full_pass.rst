First full pass
===============

Runs J and K rebuilt the design from an empty build folder with make, stage by stage, on 8 threads. Where a
stage's script failed (detailed route, ECO, GDS stream) it was fixed, committed and the stage run again, so the
stages ran at the commits ad274cd (synthesis to global route) to 5d8d3c9 (sign-off), and no later commit changed
the inputs of an earlier stage. The RTL is that of 0b4847a, unchanged since the trial synthesis. Synthesis,
floorplan and outline came out as in run C (89,083 cells without buffers, die 313.200 x 125.280 um at 52.00%).
This is not yet one uninterrupted ``make signoff`` from a clean checkout.

Scan chains by clock branch
---------------------------

In runs G to I most hold buffers went onto SI pins, because a chain ran through its band by position and so passed
from one gated clock net to another at nearly every flop. ``flow/scan_stitch.tcl`` now keeps the flops of one
gated net together along the chain's path, ordered by their mean position. The chains still hold 371 flops at most.

.. code-block:: text

   hold misses after global route, run J (both corners, worst)
   SI pins              3   -5.0 ps
   D pins              50   -6.7 ps
   SRAM input pins    465  -55.2 ps   (wdata_in of the residue SRAMs)
   SE pins             62  -72.1 ps   (from scan_en, constant in both sign-off modes)

The stage put 5,858 hold buffers on SI and D pins, against 7,592 in run I. Wirelength rose from 830,775 um to
937,516 um. The hold step of the global-route stage handles SI and D pins only, so the SRAM inputs are left to the
ECO stage's ``repair_timing -hold``.

Placement, clock tree and global route
--------------------------------------

=================== ========= ========= ========= =========================================
stage               setup WNS setup TNS hold WNS  notes
=================== ========= ========= ========= =========================================
placement           +0.14 ps  0         n/a       95,354 cells, 21.1% SLVT, ideal clocks
clock tree          -0.58 ps  -0.58 ps  -131 ps   5,064 slew buffers, 48 far-sink buffers
global route        -7.67 ps  -13.3 ps  -72 ps    0 overflow, 5,858 hold buffers
=================== ========= ========= ========= =========================================

The far-sink grouping of the clock stage now keeps every clock pin within the specification's 60 ps at the
typical corner (``make -f flow/flow.mk clock-check CLOCK_DB=4_cts.odb``, one session a corner):

.. code-block:: text

   slow     clk  port registers  worst  +53.5 ps, bound 55.6 ps (slice_enable[13]$_DFF_P_/CLK, port desc_valid[13])
   typical  clk  port registers  worst  +52.0 ps, bound 55.6 ps
   fast     clk  port registers  worst  +50.8 ps, bound 55.6 ps
   typical  clock pin slew   35.6 ps at g_ingress[12].u_ingress/desc_ready$_SDFF_PP0_/CLK
   slow     clock pin slew   47.8 ps at g_residue_store[0].u_residue_store/u_sram/u_macro/rclk

The port-register lines above cover the registers on input paths only. The check missed every output register
until it was corrected (runs/r09_clean_run_and_port_clocks.rst), which is why sign-off found the grant registers
of residue store 0 out of bound while the flow had passed.

Global routing had no overflow. M7 is nearly unused and M4 carries a third of its capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              839073        359711           42.87%             0 /  0 /  0
   M3             1121585        414753           36.98%             0 /  0 /  0
   M4              868864        281432           32.39%             0 /  0 /  0
   M5              900421        117943           13.10%             0 /  0 /  0
   M6              639505        122159           19.10%             0 /  0 /  0
   M7              679871          7363            1.08%             0 /  0 /  0
   Total          5049319       1303361           25.81%             0 /  0 /  0

Detailed route and the first sign-off run
-----------------------------------------

``detailed_route`` on 8 threads took 48 minutes and left no violation (6,421 after the first optimization pass, 0
after the last). The first attempt stopped at once on a deprecated option (DRT-0509), fixed in 400151d.

To have a complete verdict on the routed database before the ECO stage had run, a copy of the build took
``5_route.odb`` unchanged through the final stage, the GDS and ``make signoff`` (run J below, 6 threads). The
verdict:

.. code-block:: text

   SIGNOFF FAIL snowdon_mcs (not signed off): 25 passed; failed: ir, slack, clocks, record
   fail setup/func/SS: -0.027256 ns, u_slot_timer/phase_onehot[7]$_SDFF_PP0_/QN to
        g_residue_store[3].u_residue_store/write_pin_data[1]$_SDFF_PP0_/D; 119 of 24194 endpoints miss
   fail hold/func/FF: -0.057379 ns, g_residue_store[0].u_residue_store/write_pin_data[12]$_SDFF_PP0_/QN to
        g_residue_store[0].u_residue_store/u_sram/u_macro/wdata_in[12]; 523 of 24190 endpoints miss
   fail port_skew/func/SS/clk: 0.077973 ns (at most 0.05555),
        g_residue_store[0].u_residue_store/g_port[3].port_pointer[13]$_SDFFE_PP0P_/CLK at 0.5412, mean 0.6192;
        217 of 1765 port registers over
   fail drop/VDD: 4.1676 % (at most 2.4), 29.2 mV at g_residue_store[3].u_residue_store/u_sram/u_macro
   fail drop/VSS: 4.3693 % (at most 2.4), 30.6 mV at g_residue_store[0].u_residue_store/u_sram/u_macro
   error run: runs/signoff.csv has no row for snowdon_mcs: run once with --record, and commit it

Everything else passed: bench, coverage, mutants and gate-level simulation of the synthesized and final
netlists, equivalence (with scan_en and test_mode at 0), crossings, structure, DRC (no class beyond those that
stock blocks break), LVS (metal traced to the cell pins; ASAP7 has no device deck), routing, grid, electrical,
parasitics, corners, exceptions, SDC and the bench goals. The workload's power is 76.3 mW, SRAMs included (an
estimate, since the SRAM views are typical only).

The setup and hold misses are the ones that the flow saw after detailed routing. The port skew was not seen by
the flow's own check at the clock stage, which passed at every corner with placement parasitics; the routed
clock nets put the grant-port registers of residue store 0 78 ps ahead of the mean at SS. The IR drop is the
failure that design review case R-12 predicted (4.6% estimated), and the grid has not yet been changed for it.
The record check needs ``--record`` once, which ``make signoff SIGNOFF_RECORD=--record`` now passes on.

The project's own checks on the final netlist of run J: four-state runs pass, 99.25% of flops gated, 19.99% SLVT.
The scan structure check failed on the SE tree, which the routed design builds 22 buffers deep while the check
followed at most 20; the check now follows 64.

ECO stage and run K
-------------------

Run K is the main line of ``make signoff``: the ECO stage on ``5_route.odb``, then the final stage, the GDS and
the sign-off run with ``--record``. The ECO extracted the routed database and repaired both corners on its
parasitics:

.. code-block:: text

   before   worst slack max -27.26   tns max -673.18   worst slack min -56.85
   [INFO RSZ-0094] Found 121 endpoints with setup violations.
       final |       1 |      22 |       12 |      3 |     9 |    +0.0% |    0.190 | ...
   [INFO RSZ-0032] Inserted 1044 hold buffers.
   2095 cells new or resized

Two of its first attempts failed and were changed (240c19a). With incremental global routing started on the loaded
database, ``repair_timing`` stopped on RSZ-0074 (a net's global route reaching one of its two pins); without it,
the resizer crashed in the global router's callback. A full global route first cured both. The router, given
the database with only the changed nets unrouted, reported 1,539,012 violations halfway through its first pass
at 24 GB and was stopped, so the stage now removes every signal wire and routes the design again (0 violations,
47 minutes).

The new wires moved the parasitics again, and the final stage read setup -6.68 ps and hold -1.67 ps. The
sign-off run of run K (``--record``, 8 threads, 110 minutes, most of it in the timing audits at SS):

.. code-block:: text

   SIGNOFF FAIL snowdon_mcs (not signed off): 25 passed; failed: ir, slack, clocks
   fail port_skew/func/SS/clk: 0.077461 ns (at most 0.05555), 217 of 1765 port registers over
   fail port_skew/func/TT/clk: 0.057035 ns (at most 0.05555), 1 of 1765 port registers over
   fail drop/VDD: 4.1676 % (at most 2.4);  fail drop/VSS: 4.3726 % (at most 2.4)
   N/A   record       17 figures were written to runs/signoff.csv, not compared

and the slack items:

.. code-block:: text

   fail setup/func/SS: -0.006132 ns, u_slot_timer/phase_onehot[1]$_SDFF_PP0_/QN to
        g_residue_store[3].u_residue_store/write_pin_data[22]$_SDFF_PP0_/D; 45 of 24194 endpoints miss
   fail hold/func/FF: -0.001672 ns, g_queue_pair[7].u_queue_pair/pin_data[39]$_DFF_P_/QN to
        g_queue_pair[7].u_queue_pair/u_sram/u_macro/wd_in[39]; 1 of 24190 endpoints miss

==================== ============ ============ ============ ============
run                  setup WNS    setup fails  hold WNS     hold fails
==================== ============ ============ ============ ============
J (no ECO)           -27.3 ps     119          -57.4 ps     523 (FF)
K (ECO)              -6.1 ps      45           -1.7 ps      1 (FF)
==================== ============ ============ ============ ============

The project's own checks on run K's final database, netlist and parasitics (``make own-checks
CHECKS_STAGE=final``, run beside the sign-off run):

.. code-block:: text

   PASS xcheck: 0 unknown control output samples in 555 core and 153 register cycles after reset acted
   PASS xcheck_closed: 0 unknown control output samples in 555 core and 153 register cycles after reset acted
   PASS scan_structure: 32 chains, 11553 of 11561 flops chained, longest 371 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 443 shift cycles at 10 ns, 2655 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11474 of 11561), target at least 92%
   PASS slvt_share: 19.63% SLVT (22054 of 112365 cells) in final.odb, limit 25%
   PASS outline: outline die 313.200 x 125.280 um, 2.5000:1 against 2.5:1; utilization 52.00% at floorplan
   FAIL power_ratios: idle 11.6% (limit 15%), partial 57.4% (limit 40%) of full-load standard-cell power 11.18 mW

The power ratios now rest on the routed netlist with its extracted parasitics and the clock tree, which raises the
full-load figure from 4.96 mW at placement to 11.18 mW, mostly clock buffers at the top level, so the idle ratio
falls under its limit while the partial ratio stays far over. SRAM power is left out, so the ratios are not
estimates, but the workload behind them is the bench's.

The hand-off views (``make -f flow/flow.mk handoff``) were written from run K's final database: GDS, abstract
LEF, Liberty models at the slow, typical and fast corners (one session each), netlist, SPEF, both SDC files and
the pin order table (1,696 south pins, port 0 descriptor first at x = 2.268 um).

Not done: a second ECO round for the 46 endpoints, a clock balance on routed clock nets, any change to the grid,
and placement of the frozen RTL.
