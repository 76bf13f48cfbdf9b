Clean runs, SRAM power for IR, port-register clocks
====================================================

Run N is the first ``make signoff SIGNOFF_RECORD=--record`` of the frozen RTL from a clean checkout, at cc9dcae,
on 10 threads, in a fresh clone with an empty build folder. It was stopped once, at 19:07 two minutes into the
ECO stage, by a process kill that was meant for a test run on another database. The same command was started
again in the same checkout, and make went on from the ECO stage with the saved routed database, so every stage
ran once at the one commit and thread count. Synthesis to global route took 41 minutes, detailed route 34, the
ECO stage 41, the final stage and GDS 5, the sign-off run 55 and the own checks 19.

=================== ========= ========= ========= =============================================
stage               setup WNS setup TNS hold WNS  notes
=================== ========= ========= ========= =============================================
placement           +0.25 ps  0         n/a       92,610 cells, 21.5% SLVT (as run M)
clock tree          -3.41 ps  -4.38 ps  -89.2 ps  as run M
global route        -0.46 ps  -0.63 ps  -41.0 ps  0 overflow, 5,678 hold buffers (as run M)
detailed route      n/a       n/a       n/a       0 router markers
ECO, before repair  -38.9 ps  -461 ps   -35.8 ps  extracted; 95 setup endpoints, 597 hold buffers
final               +1.6 ps   0         +3.1 ps   extracted; 110,995 cells, 14,770.5 um2
=================== ========= ========= ========= =============================================

The stages up to global route gave exactly the figures of run M, made at another commit on 8 threads. The ECO
stage's repairs now aim 10 ps beyond zero, and the reroute after them left setup and hold positive, where run K,
repaired to zero, ended at -6.1 ps and -1.7 ps.

Sign-off (``signoff run`` in both modes at every corner):

.. code-block:: text

   FAIL  slack        36 of 38 items passed
         fail pending/setup/*: nothing fails under the pending row snowdon_mcs:slack:setup/*: remove the row
         fail pending/hold/*: nothing fails under the pending row snowdon_mcs:slack:hold/*: remove the row
   OPEN  ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 41.96, 108.36] lies on no wire of VDD
         error drop/VSS: power.sources: ['M9', 90.56, 111.16] lies on no wire of VSS
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.10998 ns (at most 0.05555), u_matcher/backpressure[6]$_SDFFE_PP0P_/CLK at
         0.5165, mean 0.6265; 62 of 1768 port registers over
         fail port_skew/func/TT/clk: 0.078478 ns (at most 0.05555), ... 16 of 1768 port registers over
         fail port_skew/func/FF/clk: 0.061126 ns (at most 0.05555), ... 16 of 1768 port registers over
   SIGNOFF FAIL snowdon_mcs (not signed off): 25 passed; failed: slack; open: ir, clocks

Setup passes at +1.6 ps (SS, ``rst`` to a grant register of residue store 2) and hold at +3.0 ps (FF, a write-data
register of residue store 0 to its SRAM). The slack check failed only on the pending rows of run K, which had
nothing left to hold. The IR check could not run: the feed points in the configuration were those of the trial
outline, and the power-grid stage had printed that they differ from the frozen grid's and gone on. Power passed
at 35.62 mW (24.81 mW of it the SRAMs). The own checks passed except the partial-load ratio:

.. code-block:: text

   PASS scan_structure: 32 chains, 11585 of 11593 flops chained, longest 372 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 444 shift cycles at 10 ns, 2655 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11506 of 11593), target at least 92%
   PASS slvt_share: 19.71% SLVT (21875 of 110995 cells) in final.odb, limit 25%
   FAIL power_ratios: idle 9.6% (limit 15%), partial 53.8% (limit 40%) of full-load standard-cell power 10.78 mW

Both four-state reset runs and the outline check passed as well. After the run, the feed points were copied again
and the power-grid stage now fails while the committed ones differ (171c811).

The power and IR checks were then run again on run N's layout at 171c811 (``signoff run --only power,ir``, 4
threads), whose only change to sign-off's inputs is the feed points:

.. code-block:: text

   PASS  power   35.62 mW (macro_power_mw 24.81)
   drop/VDD pass 1.2034 % (at most 2.4), 8.42 mV at g_queue_pair[7].u_queue_pair/u_sram/u_macro (294.56, 101.712)
   drop/VSS pass 1.3291 % (at most 2.4), 9.3 mV at sram_clock_0 (27.27, 122.58)
   fail pending/drop/*: nothing fails under the pending row snowdon_mcs:ir:drop/*: remove the row

The row is removed. The drop rests on the SRAMs' typical-only views and the requirements' SRAM power, so it is an
estimate.

SRAM power in power and IR analysis
-----------------------------------

The requirements fix SRAM power for IR analysis at 2.5 mW per 256x64 and 1.2 mW per 64x64 at full access, 24.8 mW
for the 12 SRAMs, and the locked limits set ``[power] macro_mw`` to those figures. Sign-off adds macro_mw to the
power that the macro's Liberty states, and the kit's fakeram views carry clock and pin energies of their own (1.345
pJ a clock edge on each 256x64). Runs J and K therefore analysed 65.1 mW of SRAM power, of which 40.3 mW came from
the views. ``flow/sram_power_views.py`` writes copies of the two views without their internal power groups and
cell leakage, timing groups unchanged, and ``[[macro]] lib`` names them. It stops on a view with nothing to remove
or with power data left (tried on a view with no power groups, which it refused).

Run O is ``signoff run --only power,ir`` with these views on run K's final database (trial RTL):

.. code-block:: text

   PASS  power   36.03 mW on the run test=workload, mode func, corner TT (macro_power_mw 24.81)
   drop/VDD pass 1.2827 % (at most 2.4), 8.98 mV at sram_clock_7 (286.848, 122.85)
   drop/VSS pass 1.337 % (at most 2.4), 9.36 mV at sram_clock_0 (26.352, 123.12)

=========== ============ ============ ============= =============
run         SRAM power   total power  drop on VDD   drop on VSS
=========== ============ ============ ============= =============
K           65.12 mW     76.34 mW     4.17%         4.37%
O           24.81 mW     36.03 mW     1.28%         1.34%
=========== ============ ============ ============= =============

The grid is unchanged. Both figures rest on the SRAMs' typical-only views and the requirements' SRAM power, so
they are estimates.

Port-register clocks
--------------------

Sign-off failed port skew in run K at 77.5 ps against 55.6 ps on the grant registers of residue store 0, while the
flow's clock check had passed at 53.5 ps. The check took an output path's start point, the register's QN pin, and
looked it up among the clock pins, so it never read a grant or crossbar register. It now takes the register's CLK
pin.

An own measurement on run K's final database with its SPEF (every one of the 1,765 port registers, the midpoint
of early and late arrival at one corner, against the mean of all clk registers) showed the whole pattern:

.. code-block:: text

   corner   port registers   earliest   latest   over 55.6 ps
   SS       1,713 read       -77.8 ps   +58.7    216
   TT                        -53.2 ps   +55.0    0
   FF                        -38.9 ps   +52.6    0

   gate (port registers below)                         SS              TT              FF
   g_residue_store[0] g_port[3] u_port_gate (34)       -77.8..-76.9    -53.2..-52.3    -38.9..-38.1
   g_residue_store[0] g_port[2] u_port_gate (34)       -74.3..-73.4    -49.6..-48.9    -35.5..-34.7
   u_matcher g_select[1] u_select_gate (5)             -71.2..-70.8    -44.5..-44.2    -28.7..-28.4
   g_residue_store[1] g_port[2] u_port_gate (34)       -68.4..-66.9    -43.7..-42.3    -28.9..-27.6
   ungated (slice enables, desc_ready) (33)            +16.8..+58.7    +21.6..+55.0    +24.4..+52.6

The misses are whole gates: the western grant and select gates early, the ungated flops late. The tree stage
balanced each gated branch towards the mean of all clk registers, with no look at the port registers, and at the
tree stage of run M (frozen RTL) the same measurement gave -122.7 ps (the matcher's backpressure registers) to
+38.1 ps. ``flow/port_clocks.tcl`` now runs as the last step of the tree stage. It walks the netlist from every
data port to the registers on its paths, then, outer gates first, puts BUFx12 cells beside a gate whose port
registers are all more than 30 ps early and moves a gate whose port registers are all more than 30 ps late one
buffer up the tree. Single registers left outside 30 ps are moved the same way, and the arrivals are measured
again after each pass.

Run Q is the tree stage with it on run M's placement (3 threads):

=============================== =================== ========= =========
tree stage                      port registers, SS  setup WNS hold WNS
=============================== =================== ========= =========
run M, without the step         -122.7 to +38.1 ps  -3.41 ps  -89.2 ps
run Q, with the step            -26.7 to +29.6 ps   -0.06 ps  -88.6 ps
=============================== =================== ========= =========

The flow's clock check after that stage, one session a corner:

.. code-block:: text

   slow     clk  port registers  worst  +29.2 ps, bound 55.6 ps (g_ingress[0].u_ingress/desc_ready$_SDFF_PP0_/CLK)
   typical  clk  port registers  worst  +30.6 ps, bound 55.6 ps (g_ingress[0].u_ingress/desc_ready$_SDFF_PP0_/CLK)
   fast     clk  port registers  worst  +32.3 ps, bound 55.6 ps (slice_enable[13]$_DFF_P_/CLK)
   typical  clock pin slew   60.2 ps at g_residue_store[3].u_residue_store/read_data[26]$_DFF_P_/CLK

Two earlier forms of the step were discarded on this check. Placed ahead of the far-sink buffers, it left
``slice_enable[7]`` at +58.7 ps at SS, since those buffers delay their registers again. Allowed to move a single
register anywhere up the tree, it took ``empty_counted`` of ingress 11 off its far-sink buffer and gave 61.8 ps of
clock slew at TT. ``read_data[26]`` of residue store 3 is on no port path and the step did not touch its branch.
Its 60.2 ps is a placement estimate; after routing, run N read 47.5 ps as the worst clock slew at TT. The check
was not run on run M's tree, so how far the step moves other slews is not known.

Balancing on the routed tree
----------------------------

Run P tried the same step on the routed database, as a stage of its own between detailed route and ECO, on run
K's routed database (4 threads), with extracted parasitics for the untouched nets and global-route estimates for
the changed ones. It brought the port registers from -83.5 to +66.4 ps down to -21.1 to +25.6 ps at SS in two
passes (46 buffers, 16 clock pins moved). The ECO stage that followed found 578 setup endpoints and a WNS of
-97.5 ps, against 121 endpoints in run K, because moving the pin registers of queue pair 0 two buffers up
shortened their capture clock. Its ``repair_timing`` then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_slot_timer/phase_onehot\[1\]$_SDFF_PP0_/QN'
   and net 'u_slot_timer/_022_' at grid (159885, 66405): found route to 1 pins, expected 2

In a single session the edits also left the estimator with pending nets, and ``repair_timing`` stopped on
``[ERROR EST-0104] inconsistent parasitics state``, which is why run P split the step into its own stage. The
routed balancing is not in the flow. Whether the tree stage's balancing holds after routing is for the next run
to show.

Hand-off views of run N
-----------------------

The commands of the ``handoff`` target were run on run N's final database without the target's prerequisites,
since the checkout had moved on to the tree-stage change and make would have rebuilt the design (2 threads, one
OpenROAD session a corner). They wrote the abstract LEF, one Liberty model a corner, the pin order, the GDS, netlist, SPEF and both
SDC files. The corners stay apart in the models, for example the clock-to-output arc of ``grant_valid[0]`` at its
smallest load:

=========== ==========
model       delay
=========== ==========
slow        832.1 ps
typical     610.8 ps
fast        484.5 ps
=========== ==========

Run R: an uninterrupted clean run with the fixes
------------------------------------------------

Run R is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone at 647f84d, on 12 threads, with an empty
build folder and no stop. It carries the corrected feed points and the tree-stage balancing of the port
registers, and its pending list held the port-skew row of run N. Synthesis to the tree took 33 minutes, global
route 13, detailed route 32, the ECO stage 38, the final stage and GDS 4, the sign-off run 55.

=================== ========= ========= ========= =============================================
stage               setup WNS setup TNS hold WNS  notes
=================== ========= ========= ========= =============================================
clock tree          -0.06 ps  -0.10 ps  -89.5 ps  port registers -15.2 to +27.6 ps at SS (as run Q)
global route        +0.18 ps  0         -41.6 ps  0 overflow
detailed route      n/a       n/a       n/a       0 router markers
ECO, before repair  -33.7 ps  -597 ps   -35.4 ps  extracted; 131 setup endpoints, 585 hold buffers
final               +6.9 ps   0         +4.0 ps   extracted; 110,560 cells, 14,739.9 um2
=================== ========= ========= ========= =============================================

.. code-block:: text

   pass port_skew/func/SS/clk 0.045219 ns (at most 0.05555), g_ingress[8].u_ingress/capture_full$_SDFF_PP0_/CLK
        at 0.6649, mean 0.6196; 0 of 1768 port registers over
   pass port_skew/func/TT/clk 0.030179 ns (at most 0.05555), ... 0 of 1768 port registers over
   pass port_skew/func/FF/clk 0.028842 ns (at most 0.05555), slice_enable[4]$_DFF_P_/CLK ... 0 of 1768 over
   pass slew/func/TT 49.151 ps (at most 60), g_residue_store[3].u_residue_store/read_data[26]$_DFF_P_/CLK
   fail pending/port_skew/*: nothing fails under the pending row snowdon_mcs:clocks:port_skew/*: remove the row
   pass drop/VDD 1.2034 % (at most 2.4)
   pass drop/VSS 1.3287 % (at most 2.4)
   SIGNOFF FAIL snowdon_mcs (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every check passed in both modes at every corner: setup +6.9 ps at SS, hold +3.8 ps at FF, port skew 45.2 ps at
SS against 55.6 ps, clock slew 49.2 ps at TT, IR drop 1.33%, DRC and LVS clean. The verdict is FAIL only because
the port-skew row of run N was still pending and had nothing left to hold; the row is now removed. No sign-off
run has been made since with the shorter list, so the design is not signed off by the command yet.

The own checks of run R passed the four-state runs, scan structure and shift (32 chains, longest 372, 0
mismatches), clock gating (99.25%), SLVT share (19.78%) and outline, and failed the power ratios:

.. code-block:: text

   FAIL power_ratios: idle 9.5% (limit 15%), partial 54.1% (limit 40%) of full-load standard-cell power 10.84 mW
   own checks: 1 of 8 failed
