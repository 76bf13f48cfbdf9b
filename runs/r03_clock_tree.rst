Clock tree at 900 MHz
=====================

Runs D to F built the clock tree on the placed database of run C (``flow/cts.tcl``, SS and FF views, clock wires
estimated on M5, BUFx12_ASAP7_75t_L throughout). Timing is at SS with placement parasitics and propagated clocks,
after the SDC is read again with the tree built, so the port delays count from the mean register arrival.

Run D: the stock tree
---------------------

The tree builder treats the 277 clock gates as sinks of their parent trees and balances the branches below them
with chains of delay buffers:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 273 delay buffers

The balance was poor. The registers of one gate sit within a few ps of each other, but the means of different
gates spread over 230 ps (mean of early and late arrival at SS, from ``make -f flow/flow.mk clock-check``):

.. code-block:: text

   clk       11503 registers  mean  619.7 ps  from  548.6 to  777.6 ps
   clk      port registers  worst +111.3 ps against 55.6 ps (g_ingress[15].u_ingress/desc_ready$_SDFF_PP0_/CLK, port desc_valid[15])  FAIL
   clock pin slew  210.0 ps at g_queue_pair[6].u_queue_pair/u_sram/u_macro/clk

The 80 ungated registers (slot timer, gate enables, ``desc_ready``) sat behind a chain of 21 delay buffers at
about 720 ps, 100 ps after the mean. The slot timer then launched 135 ps after the head-stage nominee registers
that it feeds, and setup repair stalled at -206 ps with 7,194 failing endpoints. It was stopped. The SRAM clock
pins, hung on the nearest leaf of ``clk_root``, saw 170 to 210 ps of slew over 40 um of leaf wire.

Run E: balanced gated branches
------------------------------

A pass after the tree moves each gated branch towards the mean of all ``clk`` registers, outer branches first:

- a delay chain whose registers are all late loses buffers,
- a gate whose registers are all early gets BUFx12 cells in front of its clock pin,
- a late gate with no chain of its own moves its clock pin up its branch, one buffer for each step late.

Each SRAM gets a BUFx12 of its own beside its pins, and registers more than 40 um from their leaf buffer get one
at their centre.

.. code-block:: text

   pass 0: 140 branches changed; so far 16 delay buffers removed, 98 added, 44 gates moved up; mean 673.9 ps
   pass 3: 44 branches changed; so far 22 delay buffers removed, 183 added, 153 gates moved up; mean 665.9 ps
   clk      port registers  worst  -29.9 ps against 55.6 ps (g_ingress[5].u_ingress/capture_full$_SDFF_PP0_/CLK, port desc_valid[5])  PASS

Setup repair still ground slowly. Half of the 5,584 failing endpoints were SE pins: placement had left the
``scan_en`` and ``test_mode`` trees legal at the library's 320 ps slew limit (one BUFx2 stage took 364 ps), and the
flow constraints time both ports at the core clock. A ``repair_design`` at a 150 ps slew limit before
``repair_timing`` inserted 3,779 buffers in 1,938 nets, and setup then closed:

.. code-block:: text

   [INFO RSZ-0038] Inserted 3779 buffers in 1938 nets.
   [INFO RSZ-0094] Found 3174 endpoints with setup violations.
       final |      34 |     146 |       26 |      7 |     4 |    -0.0% |    0.789 |   -46246.9 |        0.0 |      0 |

Hold repair at both corners then found 5,190 failing endpoints, led by the residue SRAM inputs at -121 ps (the
SRAM views need 50 ps of hold, and the SRAM clocks arrived 25 to 80 ps after the mean). After 25 minutes it had
taken the total from -101 ns to -68 ns with the worst endpoint unchanged, and it was stopped.

Run F: early SRAM clocks
------------------------

Each SRAM buffer now taps the tree net nearest to it whose arrival puts the SRAM clock about 60 ps ahead of the
register mean, since the read paths have setup to spare. Hold repair moved to the global-route stage, where the
parasitics are closer to sign-off's. The stage took 16 minutes on 8 threads:

.. code-block:: text

   g_queue_pair\[0\].u_queue_pair/u_sram/u_macro clocked from clock_trim_net_142, 574.7 ps at SS, 49.0 um away
   37 buffers for far clock sinks
   worst slack max -0.79
   tns max -1.76
   worst slack min -131.14
   tns min -97817.50

The clock check on this database (``make -f flow/flow.mk clock-check CLOCK_DB=4_cts.odb``, one session a corner,
placement parasitics):

.. code-block:: text

   slow     clk  11503 registers  mean  623.5 ps  from  549.4 to  688.9 ps
   slow     clk  port registers  worst  +53.5 ps against 55.6 ps (slice_enable[13]$_DFF_P_/CLK, port desc_valid[13])  PASS
   typical  clk  port registers  worst  +52.0 ps against 55.6 ps (slice_enable[13]$_DFF_P_/CLK, port desc_valid[13])  PASS
   fast     clk  port registers  worst  +50.8 ps against 55.6 ps (slice_enable[13]$_DFF_P_/CLK, port desc_valid[13])  PASS
   typical  clock pin slew  127.3 ps at g_ingress[12].u_ingress/empty_counted$_SDFF_PP0_/CLK
   typical  clock pin slew   89.0 ps at g_ingress[11].u_ingress/empty_counted$_SDFF_PP0_/CLK
   typical  clock pin slew   83.7 ps at g_residue_store[3].u_residue_store/read_data[58]$_DFF_P_/CLK
   typical  clock pin slew   68.1 ps at g_ingress[10].u_ingress/empty_counted$_SDFF_PP0_/CLK

Four clock pins stay above the specification's 60 ps. The far-sink step of run F put one buffer at the centre of
all far sinks of a net, and where those sinks lie on both sides of the driver the buffer lands far from each of
them (``empty_counted`` of ingress 12 sits at x = 105 um, its buffer at 206 um). The step now groups far sinks
that lie within 20 um of each other and buffers each group. Run on the unbalanced tree of run D, it placed 48
buffers and put that register's buffer on the register itself. The databases of runs F onwards still carry the
old step, so the fix takes effect at the next rebuild from the clock tree.

=== ============================== ======== ========== ========= =================== ===================
run tree                           WNS ps   failing    hold WNS  port registers      worst clock slew
=== ============================== ======== ========== ========= =================== ===================
D   stock                          -312     7,194      n/a       +111.3 ps (FAIL)    210 ps (SRAM, SS)
E   balanced, slew repair          +0.8     0          -121      -29.9 ps            127 ps (SS)
F   balanced, early SRAM clocks    -0.8     n/a        -131      +53.5 ps            127 ps (TT)
=== ============================== ======== ========== ========= =================== ===================

Hold is at the worst corner, which was SS for the scan inputs. The port registers pass at every corner, but with
only 2 to 5 ps to spare on ``slice_enable[13]``. The check behind these figures read only the registers on input
paths: for an output it looked up the path's start point, a register's QN pin, among the clock pins and never found
it. The grant and crossbar registers were therefore left out until the check was corrected
(runs/r09_clean_run_and_port_clocks.rst). Not checked in these runs: the clock slews after the far-sink
grouping on a balanced tree.
