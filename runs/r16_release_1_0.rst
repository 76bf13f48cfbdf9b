Release 1.0: run Z
==================

Release 1.0 is the commit that carries this record. Its stage inputs are those of 60fc874, the checkout of run Z:
the later commits change only documents, records and the hand-off check scripts (scripts/handoff_arcs.tcl,
scripts/lef_readback.tcl, scripts/compare_runs.py and their targets in flow/flow.mk), none of which a stage or the
sign-off run reads. 60fc874 itself differs from 2d8ccb3, the commit of the frozen outline, only in documents.

Run Z
-----

Run Z is ``make signoff NUM_CORES=12``, without ``--record``, from a fresh clone of 60fc874 with an empty build
folder, on 12 threads, with nothing else running on the machine (15 cores, 48 GiB). The clone stood where the
sign-off command finds the locked limits, so its lock check compared them, the die-area goal included, and its
record check compared the run's figures with runs/signoff.csv. It started at 14:13:57 UTC, reached GDS at 16:02:45 and
ended at 17:10:29: 2 hours 57 minutes for every stage, the full sign-off run in both modes at every corner, the own
checks and the hand-off views.

Stage times: synthesis 7.1 minutes; floorplan, grid and scan swap 1.2; global placement 4.9; stitching and
placement 6.8; clock tree 7.1; global route 9.3; detailed route 24.8; the ECO stage with its second detailed route
36.9; the swap stage 6.7; the final stage and GDS 4.1: 1 hour 49 minutes to GDS. Run X took 4 hours 16 minutes to
GDS on the same thread count while the machine also ran DRC draws and a CI run; the stage logs of run Z show no
difference in what was done (see the comparison below).

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 982 s
   PASS  ir           2 of 2 items passed, 3138 s
   PASS  routing      5 of 5 items passed, 3620 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snowdon_mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL power_ratios: idle 9.4% (limit 15%), partial 54.1% (limit 40%) of full-load standard-cell power 10.88 mW
   own checks: 1 of 8 failed

The sign-off run passed all 29 checks that apply, among them the lock with the die-area goal and the record
check against runs/signoff.csv (run X's figures), which run X, recording, could not compare. The sign-off
command was not run with ``--release``: its release bars fail on any open item, and the partial-load power ratio
is open, so the release is not signed off. ``make signoff`` exits non-zero on that own check, as in runs W and X.

Comparison with run X
---------------------

Run X's build folder did not survive the replacement of the machine, so its files could not be compared byte
for byte with scripts/compare_runs.py. Run Z is compared with what was recorded of run X:

- Floorplan database: 2_floorplan.odb has md5 7b1a562f65e2c709db1e55ae4fd71ec1, run X's (and run Y's).
- Swap stage: the same three SLVT swaps as run X (_1046_, g_head_stage[2] _3981_, g_queue_pair[4] _1513_).
- Sign-off figures: each of the 17 figures of runs/signoff.csv, written by run W and repeated by run X, is equal
  at the file's precision: setup +0.002561 ns, hold +0.009498 ns, power 35.7061 mW, wire length 788,997 um, cell
  area 14,922.7 um2, 94,803 synthesized cells, 50,054 timed endpoints, 20 exceptions on 550 endpoints, die
  38,900.2 um2, core 36,785.7 um2, and the bench's four figures.
- Placed cells by origin (scripts/cell_breakdown.tcl on final.odb): synthesized logic 74,430, flops 11,593,
  clock gates 344, hold buffers 11,133, repair buffers 12,144 (wire 6,011, load_slew 4,162, input 1,080, output
  673, rebuffer 117, clone 101), clock tree 3,359, scan port buffers 64, 113,067 in all: run X's count in every
  row (specification, Units).
- Own checks: the same eight lines with the same figures as run X's (runs/r14_clean_run_x.rst), and
  power_ratios fails alone.
- Partial-load accepted rate, now on the routed netlist: 0.05435 descriptors a cycle on each of inputs 0, 5, 10
  and 15, 100.2% of line rate, 12.41 copies served a slot, backlog 23 to 265, as the RTL bench gave at 2d8ccb3.
- Liberty arc tables: the same figures as the same check gave on run X's views before that folder was lost
  (those tables were not committed).

The DEF and netlist are therefore compared through their figures (wire length to the um, cell area, the count
of every cell origin and the three swaps), not as files. No difference was found. The only differences from run
X's records are the run time (2 h 57 min against 6 h 5 min; run X shared the machine with DRC draws and a CI run)
and the goals and record checks, which run X did not have or could not compare.

Targets
-------

Every figure is run Z's unless the row says otherwise.

=================================== ============================ ====================================================
target                              limit                        run Z
=================================== ============================ ====================================================
core clock, setup at SS, 5% OCV     1.111 ns, slack >= 0         +2.56 ps
hold at SS, TT and FF               slack >= 0                   +9.50 ps (the worst, at FF)
register clock, scan shift          4.0 ns, 10 ns                met in both modes at every corner (slack, corners)
port registers, clock slew          within 55.6 ps; 60 ps at TT  45.2 ps at SS, 29.9 TT, 28.2 FF; slew 49.4 ps
throughput, first grant             12 cycles, 30 cycles         12 and 25 cycles
placed cells                        estimate about 50,000;       113,067
                                    corrected plan about 113,000
SLVT share                          at most 25%                  19.35%
scan chains                         at most 500 flops            32 chains, longest 372; shift simulation passes
outline                             2.5:1, 52%, frozen           311.850 x 124.740 um, 38,900.169 um2 (goal passes)
flops behind clock gates            at least 92%                 99.25%
idle and partial-load power         15% and 40% of full load     9.4% (met) and 54.1% (missed)
static IR drop                      2.4%                         1.20% VDD, 1.33% VSS at 35.7 mW (estimate)
DRC, LVS, routing                   sign-off                     pass (DRC in part, below)
equivalence, gate sim., crossings   sign-off                     pass
mutants and coverage                sign-off bars                pass
=================================== ============================ ====================================================

Pending
-------

signoff/pending holds one row, power_ratios: the partial-load ratio is 54.1% against 40% (runs S, W, X and Z);
the four partial-load inputs are accepted at line rate, but at fanout 8 they offer 20.8 copies a slot, of which
12.4 are served, so their queues grow through the window and the matcher, queue pairs and residue stores run at
63 to 76% of full load. Three attempts missed (runs/r07_power_study.rst, runs/r12_clock_power_attempt.rst).

Checked only in part
--------------------

- DRC: the deck runs on 84 of the die's 416 windows in each draw. Run Z's default draw passed, and after the run
  ``signoff run signoff/snowdon_mcs.toml --only drc --seed N -j 3`` for N = 2 to 9, four at a time on run Z's GDS,
  passed in every draw (21 to 29 minutes each). They draw the same windows as on run W's GDS
  (scripts/drc_window_count.py: 145 after seed 2, as there) and cover 287 of the 416 windows. With seeds 10 and
  11 on run W's GDS, whose geometry runs X and Z repeat, 303 have been drawn; 113 have not, 81 of them in the four
  rows over the SRAMs (runs/r14_clean_run_x.rst), and those were not checked.
- Equivalence: 123 of the 36,166 compare points of the RTL-to-netlist check rest on random simulation instead of a
  proof.
- SRAMs: their views are typical only and their layout is empty (black boxes taken as their LEF pins by DRC and
  LVS). The timing of SRAM paths, the total power and the IR drop rest on those views and are estimates.
- Mutants: four of the main draw and seven of the review draws survive, each in logic whose value no port shows
  (runs/function_bench_mutants.rst).

Hand-off views
--------------

``make signoff`` writes them to build/flow/handoff (``make -f flow/flow.mk handoff handoff-reports`` alone):
final.gds, snowdon_mcs.lef, snowdon_mcs_slow.lib, snowdon_mcs_typical.lib, snowdon_mcs_fast.lib, final.v,
final.spef, func.sdc, shift.sdc, the model constraints func_model_<corner>.sdc, pin_order.txt, and under reports/
the sign-off report, power by instance, the IR logs and voltage maps, the bump list, the power-ratio log with the
partial run's accepted rates and the three power runs.

Liberty model against the routed netlist
----------------------------------------

``make -f flow/flow.mk handoff-arcs`` (scripts/handoff_arcs.tcl, at b4369b1) was run on run Z's views, outside
make with the same commands, so that no stage of the release folder could be touched. For each corner it reads
the model in a wrapper under func_model_<corner>.sdc, and the routed netlist with final.spef under the same
constraints, with the derates set aside as the model writer does; a row is marked beyond 2% or 2 ps and the check
fails on a row beyond both. Differences, model minus netlist, in ps:

================= =============== ====== ======= ======= =======
port              arc             edge   slow    typical fast
================= =============== ====== ======= ======= =======
desc_data[0]      setup           rise   0.00    0.00    0.00
desc_data[0]      hold            rise   0.00    0.00    0.00
grant_valid[0]    clock-to-output rise   -0.43   -0.42   -0.44
xbar_sel[0]       clock-to-output rise   -0.57   -0.57   -0.56
reg_wdata[0]      setup           rise   0.00    0.00    0.00
reg_wdata[0]      hold            rise   0.00    0.00    0.00
reg_rdata[0]      clock-to-output rise   -1.12   -1.07   -1.03
reg_ack           clock-to-output rise   -2.07   -1.84   -1.69
================= =============== ====== ======= ======= =======

In the falling rows the differences are 0.00 ps for the checks and 0.02 to 0.2 ps smaller in size for the
outputs.
Slow corner, in full:

.. code-block:: text

   port             arc             edge clock       model   netlist     diff    diff%     derated load_fF
   desc_data[0]     setup           rise clk       -374.74   -374.74     0.00     0.00     -337.82       -
   desc_data[0]     hold            rise clk        424.47    424.47     0.00     0.00      462.60       -
   grant_valid[0]   clock_to_output rise clk        816.85    817.28    -0.43    -0.05      858.14    5.54
   xbar_sel[0]      clock_to_output rise clk        892.18    892.75    -0.57    -0.06      937.39    6.21
   reg_wdata[0]     setup           rise clk_reg    -27.53    -27.53     0.00     0.00      -17.97       -
   reg_wdata[0]     hold            rise clk_reg     56.22     56.22    -0.00    -0.00       66.40       -
   reg_rdata[0]     clock_to_output rise clk_reg    266.10    267.22    -1.12    -0.42      280.58    8.30
   reg_ack          clock_to_output rise clk_reg    298.55    300.62    -2.07    -0.69 *    315.65    7.97
   PASS handoff_arcs slow: 16 arcs read from both views, 1 beyond 2% or 2 ps

The check arcs agree to the hundredth of a ps. Every clock-to-output arc of the model is 0.4 to 2.1 ps faster
than the netlist, under 1.1% in every row; one row, the slow rising reg_ack, is beyond 2 ps (2.07 ps, 0.69%).
Its cause was read from the delay calculation of the netlist session at the slow corner (``report_dcalc`` on
the output buffer and ``report_checks`` to the port, final.spef, derates set aside). The last stage of each
output is a port buffer whose net to the pin is a resistive wire; STA reduces it to a pi model, times the
buffer at the effective capacitance, and adds the wire's own delay to the port:

================ ========= ======== ======== ========== ============ ==========
port             Rpi kohm  C1 fF    Ceff fF  total fF   wire delay   model diff
================ ========= ======== ======== ========== ============ ==========
grant_valid[0]   0.180     5.428    5.391    5.54                    -0.43 ps
xbar_sel[0]      0.233     6.015    5.936    6.21                    -0.57 ps
reg_rdata[0]     0.507     7.754    7.638    8.30                    -1.12 ps
reg_ack          0.961     7.183    6.824    7.97       7.03 ps      -2.07 ps
================ ========= ======== ======== ========== ============ ==========

(Rising output; Ceff of the rising arc; the wire delay is that of the path report, given for reg_ack.) The
model holds the port net as a lumped pin capacitance (2.9668 fF on reg_ack, its wire capacitance in final.spef)
in front of a delay table indexed by load, and STA reads it at 7.97 fF, the SDC's 5 fF plus that capacitance.
For reg_ack the netlist times the buffer at 6.824 fF (53.91 ps) and then 7.03 ps of wire to the port, 300.62 ps
in all; the model's table, read at 7.97 fF, gives 298.55 ps, which is above the buffer's output (293.59 ps) and
below the port. The shortfall grows with the port net's resistance in every row, about 2.2 to 2.4 ps per kohm,
so it is the part of the port wire's RC delay that a load-indexed table with a lumped pin capacitance does not
carry; interpolation in the table (its slope changes only from 3.36 to 3.23 ps/fF between 5.76 and 11.52 fF)
accounts for a few tenths of a ps at most. The fix at the cause would be a shorter or wider wire from reg_ack's
port buffer to its pin, which changes the layout, so it is not made in this release. For a top, the model's
clock-to-output arcs are up to 2.1 ps optimistic for setup at the block's outputs and as much pessimistic for
hold.

The check fails as it should on a slow model with the setup arc of desc_data[0] removed ("model has no setup arc
from clk to desc_data[0]") and on one with the rising clock-to-output of grant_valid[0] scaled by 1.05 ("1 rows
beyond both 2% and 2 ps").

Abstract LEF read back
----------------------

``make -f flow/flow.mk lef-readback`` (scripts/lef_readback.tcl) reads the technology LEF and the abstract in a
fresh OpenROAD session, with no message from the reader, and compares it with pin_order.txt and final.def:

.. code-block:: text

   PASS pin_order      1845 listed pins against 1845 LEF signal pins, 0 differ, 0 LEF pins not listed
   PASS size           macro 311.850 x 124.740 um with origin 0.000 0.000, DEF die 0.000 0.000 311.850 124.740 um
   PASS def_pins       1845 DEF pins against 1845 LEF signal pins, 0 differ in layer or box
   PASS obstructions   15 boxes on 15 layers: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
   PASS lef_readback: size, pin order, DEF pins and obstructions agree

It fails on a pin list with desc_data[0] moved east by 0.001 um (pin_order fails) and on an abstract with that
pin on M5 (pin_order and def_pins fail).
