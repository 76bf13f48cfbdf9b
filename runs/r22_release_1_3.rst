Far clock sinks and port registers after the moves, run AQ (release 1.3)
=======================================================================

Run AP failed two sign-off checks on the clock tree: the electrical check on 13 matcher clock-gate pins, all on one
balancing buffer's net whose loads spread over 80 um, and the port skew (62.5 ps at SS, 34 of 1,765 port registers
over). Both came from the tree stage's step that moves delay chains below the gates, which runs after the far-sink
and port-register steps.

The clock-tree change
---------------------

Read from run AO's clock-tree log: the far-sink step gave a buffer to registers alone, and the port registers ended
within -27.1 and +29.4 ps of the mean at SS after their step; the step that moves chains below the gates then hung
44 gates' clock pins on their chain tops' source nets and brought the port registers to -25.6 and +53.3 ps.

The stage now (d1bca1a, flow/cts.tcl and flow/port_clocks.tcl):

- keeps the first far-sink pass for registers where it was;
- after the gates' chains are moved, buffers every clock sink more than 40 um from its driver (registers, clock
  gates, chain tops; not the SRAM clock buffers, whose taps are chosen by arrival, and not a far-sink buffer's own
  input), before the moved branches are corrected, so that the correction takes back that buffer's delay there;
- balances the port registers again as the last step, where a late gate moves up only to a driver within 40 um,
  or moves its far-sink buffer up, so that the step leaves no new far sink; a last far-sink pass takes anything it
  still leaves.

Two forms were tried first at the clock-tree stage alone, on run AO's placement, and not kept. In the first, the
pass after the port registers added 90 more far-sink buffers; it did not yet exempt a far-sink buffer's own input,
which is the likely reason, not checked buffer by buffer. In the second, each far-sink buffer took its input from
its driver's input net; the port registers then ended at +74.6 ps at SS, on a port gate that the port step had
moved up a chain of delay elements, whose BUFx2 then drove the long wire (read from the log, not measured
further). The kept form gave, in the same placement estimate, the
worst clock-pin slew 293 ps against 702 ps on run AO's tree (19 clock pins above 150 ps against 80) and port
registers within -28.1 and +28.8 ps of the mean at SS, with setup -1.30 ps after the tree against -1.07 ps.

Run AQ
------

Run AQ is ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` in run AO's checkout, fast-forwarded to d1bca1a.
The stage inputs up to placement are those of run AO (140af36), so the flow reran from the clock-tree stage on
(2 hours 12 minutes to GDS); the sign-off run, the own checks and the hand-off views took 1 hour 41 minutes more.

The clock-tree stage gave the same lines as the trial on run AO's placement:

.. code-block:: text

   far-sink buffers, registers: 33 (sinks: register 155)
   44 gates with 83 delay elements moved below them
   far-sink buffers below the gates: 62 (sinks: {clock gate} 65 buffer 46)
   37 moved branches corrected
   port registers with the delay elements: 1765, from -50.7 ps (slice_enable\[2\]$_DFF_P_) to +40.5 ps (g_ingress\[0\].u_ingress/capture_data\[38\]$_DFF_P_) at SS
   35 delay buffers in front of port gates and registers, 8 clock pins moved up the tree
   far-sink buffers after the port registers: 0 (sinks: )
   port registers final: 1765, from -28.1 ps (g_ingress\[4\].u_ingress/hold_length\[2\]$_DFF_P_) to +28.8 ps (g_ingress\[0\].u_ingress/capture_full$_SDFF_PP0_) at SS

Setup read -1.42 ps at global route (run AO: -2.63 ps). The ECO stage's ``repair_timing -hold`` left no endpoint
for the stage's own rounds (0 hold buffers by hand), and the flow ended at:

.. code-block:: text

   worst setup at SS: 2.07 ps before, 2.61 ps after
   worst hold at FF: 11.11 ps before, 14.09 ps after

Before the sign-off run's clocks check ended, the routed database was read with the flow's own parasitics: no pin
above the library's 320 ps slew limit, and every clock pin below 250 ps; port registers from -32.0 to +47.7 ps of
the flow's mean at SS (the same reading on run AK's final database gave +40.6 ps, where sign-off gave 35.9 ps).

The sign-off run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1763 s
   PASS  slack        36 of 36 items passed, 1764 s
   PASS  ir           2 of 2 items passed, 3645 s
   PASS  clocks       16 of 16 items passed, 5582 s
   PASS  routing      5 of 5 items passed, 5797 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS snowdon_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +2.61 ps at SS and hold +14.09 ps at FF; port skew 44.6 ps at SS, 26.3 ps at TT and 24.6 ps at
FF (limit 55.6 ps; worst ``g_ingress[11].u_ingress/capture_data[0]`` at SS); clock slew 44.6 ps at TT (limit 60
ps); worst slew of any pin 0.2527 ns at SS, on a matcher logic pin (limit 0.32 ns); IR drop 1.20% on VDD and 1.33%
on VSS at 34.35 mW (an estimate, on the SRAMs' typical-only views); mean ``clk`` arrival 708, 515 and 407 ps and
``clk_reg`` 150, 107 and 84 ps at SS, TT and FF; 118,325 placed cells, 15,263.6 um2 of cell area, 793,294 um of
wire; mutants 26 of 30 and 20 of 20, lines 100%, branches 99.5%. In mode shift, the worst setup path captured by ``clk``
at SS starts at ``scan_en``, with +5.109 ns of slack, and the mode's worst hold at FF over all endpoints is +14.09 ps; the
hold slack of the SE pins alone was not read. The record (``--record``) rewrote runs/signoff.csv with this run's
figures.

The own checks:

.. code-block:: text

   PASS outline: outline die 311.850 x 124.740 um, 2.5000:1 against 2.5:1, equal to the frozen 311.850 x 124.740 um; utilization 52.24% for the present netlist in the frozen core against 52% (now 59.80% with taps and repair, without fill)
   FAIL power_ratios: idle 7.3% (limit 15%), partial 53.3% (limit 40%) of full-load standard-cell power 9.53 mW
   PASS scan_structure: 32 chains, 11633 of 11641 flops chained, longest 374 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 446 shift cycles at 10 ns, 2671 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11554 of 11641), target at least 92%
   PASS slvt_share: 1.65% SLVT (1947 of 118325 cells) in final.odb, limit 25%
   PASS xcheck: 0 unknown control output samples in 555 core and 153 register cycles after reset acted, 0 other problems

=============================== ======================= ======================= =======================
figure                          release 1.1, run AI     run AP                  release 1.3, run AQ
=============================== ======================= ======================= =======================
setup at SS, sign-off           +3.8 ps                 +3.08 ps                +2.61 ps
hold at FF, sign-off            +12.1 ps                +12.16 ps               +14.09 ps
port skew at SS / TT / FF       45.0 / 37.2 / 32.3 ps   62.5 / 65.0 / 67.0 ps   44.6 / 26.3 / 24.6 ps
clock slew at TT                41.6 ps                 49.1 ps                 44.6 ps
placed cells                    117,260                 119,509                 118,325
cell area                       15,183.3 um2            15,342.5 um2            15,263.6 um2
full-load standard cells        9.18 mW                 9.21 mW                 9.53 mW
partial-load ratio              51.2%                   52.1%                   53.3%
idle ratio                      6.7%                    7.1%                    7.3%
SLVT share                      1.25%                   2.11%                   1.65%
starting utilization            52.00%                  52.24%                  52.24%
IR drop, VSS                    1.32%                   1.32%                   1.33%
=============================== ======================= ======================= =======================

The clock tree costs power: ``clock_power_mw`` of the sign-off power run is 5.18 mW against 4.76 mW in run AP, and
full-load standard-cell power rose to 9.53 mW, within release 1.1's own aim of at most 9.79 mW. The 62 far-sink
buffers after the moves sit ahead of the gates, where they run in every load, which is the likely reason for the
rise and for the partial-load ratio of 53.3%; the power of each tree part was not compared with run AP's, whose
table was overwritten, so this reason is not confirmed.

Hand-off views
--------------

The sign-off target wrote the hand-off views (GDS, LEF, a Liberty model a corner, netlist, SPEF, SDC, pin order,
power and IR reports). ``make -f flow/flow.mk handoff-arcs lef-readback`` on them passed: 16 arcs at each of
slow, typical and fast, none beyond 2% or 2 ps, the checks equal to 0.01 ps and the models' clock-to-output arcs
0.84 to 1.79 ps faster than the netlist's (``reg_ack`` at slow the most); the LEF's 1,845 pins, outline and
obstructions agree with the pin order and the DEF. Both checks failed on their broken inputs
(``handoff-arcs-bad``, ``lef-readback-bad``). ``grant_valid[0]`` clock-to-output in the models at 6.58 fF: 895,
643 and 500 ps at SS, TT and FF.

What stays open: the partial-load power ratio (53.3% against 40%). On this layout only the default DRC draw ran.
