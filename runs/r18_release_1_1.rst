Release 1.1: run AI
===================

Release 1.1 is the power recovery of release 1.0 on the frozen RTL, the frozen outline and the locked testbench
(runs/r17_power_recovery.rst). It is the commit that carries this record. Its stage inputs are those of 5312292,
and its recorded figures (runs/signoff.csv, written by record run AH) those of bacc07c, the checkout of run AI.
The later commits change only documents, records and two analysis scripts that no stage and no sign-off run
reads: scripts/cell_breakdown.tcl (the clock stage's own cells counted as clock tree) and
scripts/leakage_by_load.tcl (new). Release 1.0 stays buildable from its checkout: stage inputs of 60fc874,
record at 6feb2f0 (runs/r16_release_1_0.rst).

What changed from release 1.0, all in the flow (runs/r17_power_recovery.rst gives each step with its run):

- Clock tree (80281db): once balanced, each delay buffer that drives one pin within 15 um is a BUFx2, each chain
  is brought back to its registers' former mean arrival with BUFx2 at its foot, the port-register delay is built
  of BUFx2, and 28 gate delay chains sit below their gates where the enable has room.
- ECO stage: a fresh global route after the repairs (a8864e4), hold repair aimed 20 ps beyond zero (ec69ce7), and
  the routed database loaded as sign-off loads it, cloned gates renamed and parasitics read before and after the
  constraints (7857d91).
- Threshold stage (645b0b8, ec69ce7, 5312292): cells with slack move one threshold step up where setup and hold
  keep their slack, or 10 ps where they had more, at SS and FF; cells on data-port paths keep theirs; a last pass
  moves up the flop that launches a hold path below 12 ps at FF where setup through it keeps its floor.

Run AI
------

Run AI is ``make signoff NUM_CORES=12``, without ``--record``, from a fresh clone of bacc07c with an empty build
folder, on 12 threads (15 cores, 48 GiB). The clone stood where the sign-off command finds the locked limits, so
its lock check compared them, the testbench and the die-area goal included, and its record check compared the
run's figures with runs/signoff.csv. Beside it, the machine ran the power check on a copy of its global-route
database on 3 threads (09:42 to about 10:05), and nothing else. It started at 08:56:00 UTC, reached GDS at
11:17:38 and ended at 12:04:01: 3 hours 8 minutes (peak memory 23.7 GB).

Stage times: synthesis 3.8 minutes; floorplan, grid and scan swap 1.8; global placement 5.9; stitching and
placement 8.1; clock tree 12.8; global route 12.7; detailed route 31.8; the ECO stage with its fresh global route
and second detailed route 51.7; the swap stage 3.2; the threshold stage 6.0; the final stage and GDS 3.9: 2 hours
22 minutes to GDS. Then the sign-off run 41.5 minutes with the own checks beside it, and the hand-off views 4.9.
Run Z took 1 hour 49 minutes to GDS; the clock-tree steps of 80281db, the ECO stage's second global route and
its larger hold repair, and the threshold stage make the difference.

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 736 s
   PASS  clocks       16 of 16 items passed, 2072 s
   PASS  ir           2 of 2 items passed, 2123 s
   PASS  routing      5 of 5 items passed, 2489 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snowdon_mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS xcheck: 0 unknown control output samples in 555 core and 153 register cycles after reset acted, 0 other problems
   PASS xcheck_closed: 0 unknown control output samples in 555 core and 153 register cycles after reset acted, 0 other problems
   PASS scan_structure: 32 chains, 11585 of 11593 flops chained, longest 372 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 444 shift cycles at 10 ns, 2655 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11506 of 11593), target at least 92%
   PASS slvt_share: 1.25% SLVT (1465 of 117260 cells) in final.odb, limit 25%
   PASS outline: outline die 311.850 x 124.740 um, 2.5000:1 against 2.5:1, equal to the frozen 311.850 x 124.740 um; ...
   FAIL power_ratios: idle 6.7% (limit 15%), partial 51.2% (limit 40%) of full-load standard-cell power 9.19 mW
   own checks: 1 of 8 failed

(Seven of the 29 sign-off lines are shown; the other 22 passed as well: size, structure, design, placement,
bench, equiv, grid, coverage, crossings, lvs, gatesim, power, drc, mutants, rtl, parasitics, electrical,
corners, macros, constrained, exceptions, sdc.) The lock check now holds three items, the testbench among the
locked files. The record check compared all 19 figures with run AH's record and passed. As in release 1.0, the
sign-off command was not run with ``--release``, since the partial-load power ratio stays open, and ``make
signoff`` exits non-zero on that own check alone.

Power by part
-------------

Standard-cell power at the typical corner from scripts/power_ratios.tcl with the bench's idle, partial-load and
full-load activity, mW. Run AA is run Z's stage inputs again (same layout as release 1.0). At global route with
placement parasitics (run AI's 5_grt.odb, whose figures equal run AD's):

=============================================== ========================= =========================
part                                            run AA: idle/partial/full run AI: idle/partial/full
=============================================== ========================= =========================
clock tree ahead of the gates                   0.282 / 0.282 / 0.282     0.200 / 0.200 / 0.200
clock tree from the root gate to the unit gates 0.002 / 1.621 / 1.621     0.001 / 0.976 / 0.976
clock tree below the slice gates                0.003 / 0.512 / 2.322     0.002 / 0.392 / 1.697
clock tree below the unit gates                 0.019 / 0.407 / 0.797     0.020 / 0.409 / 0.804
clock gates                                     0.001 / 0.104 / 0.207     0.001 / 0.102 / 0.200
standard cells                                  0.932 / 5.314 / 9.844     0.849 / 4.468 / 8.497
ratios, idle and partial                        9.5%, 54.0%               10.0%, 52.6%
=============================================== ========================= =========================

Routed, with the final SPEF (the own power check of the run; run AA routed is release 1.0's layout):

=============================================== ========================= =========================
part                                            run AA: idle/partial/full run AI: idle/partial/full
=============================================== ========================= =========================
clock tree ahead of the gates                   0.369 / 0.369 / 0.369     0.292 / 0.292 / 0.292
clock tree from the root gate to the unit gates 0.002 / 1.866 / 1.866     0.001 / 1.230 / 1.230
clock tree below the slice gates                0.003 / 0.604 / 2.719     0.002 / 0.483 / 2.095
clock tree below the unit gates                 0.019 / 0.453 / 0.887     0.020 / 0.455 / 0.895
clock gates                                     0.001 / 0.109 / 0.228     0.001 / 0.107 / 0.222
logic, head stages                              0.161 / 0.539 / 1.348     0.019 / 0.389 / 1.192
logic, matcher                                  0.090 / 0.503 / 0.941     0.029 / 0.417 / 0.837
every other part                                0.382 / 1.441 / 2.519     0.257 / 1.330 / 2.423
standard cells                                  1.027 / 5.884 / 10.877    0.619 / 4.701 / 9.185
ratios, idle and partial                        9.4%, 54.1%               6.7%, 51.2%
=============================================== ========================= =========================

The tree ahead of the root gate and the trunk to the unit gates, which run whenever any input is busy, fall
from 2.235 to 1.522 mW; the gated branches below the slice gates fall by 0.62 mW at full load and 0.12 mW at
partial load; the branches below the unit gates are unchanged. Full-load standard-cell power is 9.185 mW, 15.6%
below run Z's 10.877 mW, so the aim (at most 9.79 mW) is met with 0.60 mW to spare. The figures equal run AF's
to 0.01 mW (9.19 mW, 51.2%, 6.7%).

Leakage
-------

scripts/leakage_by_load.tcl on the database before the threshold stage (5_eco_swap.odb with its SPEF) and after
it (final.odb with final.spef), same activity, typical corner, standard cells:

============================ =========================== ===========================
figure                       before the threshold stage  after it
============================ =========================== ===========================
leakage idle                 0.423 mW                    0.095 mW
leakage partial load         0.392 mW                    0.091 mW
leakage full load            0.346 mW                    0.087 mW
SLVT / LVT / RVT cells       21,850 / 24,869 / 70,541    1,465 / 19,642 / 96,153
SLVT share                   18.63%                      1.25%
leakage at SS, all cells     3.547 mW                    2.254 mW (the stage's own figure)
============================ =========================== ===========================

The stage moved 29,371 cells (SLVT to RVT 16,626, SLVT to LVT 3,759, LVT to RVT 8,986, two of them flops for
the hold margin) in 6 minutes, and saves about 0.3 mW at each load, half of the idle power it leaves. It stays.

Bar and aim
-----------

============================ ======================= ======================= =========================
figure                       run Z (release 1.0)     run AI (release 1.1)    bar
============================ ======================= ======================= =========================
full-load standard cells     10.88 mW                9.18 mW (-15.6%)        lower; aim at most 9.79
partial-load standard cells  5.88 mW                 4.70 mW (-20.1%)        lower
idle                         1.03 mW                 0.62 mW (-39.7%)        not higher
partial-load ratio           54.1%                   51.2%                   not above 54.1%
verdict                      SIGNOFF PASS (29)       SIGNOFF PASS (29)       pass with lock and goal
setup at SS                  +2.56 ps                +3.78 ps                >= 0
hold at FF                   +9.50 ps                +12.06 ps               >= +9.5 ps
port skew, clk, SS/TT/FF     45.2 / 29.9 / 28.2 ps   45.0 / 37.2 / 32.3 ps   within 55.6 ps
clock slew at TT             49.4 ps                 41.6 ps                 within 60 ps
IR drop VDD / VSS            1.20% / 1.33%           1.20% / 1.32%           within 2.4%
SLVT share                   19.35%                  1.25%                   not above 19.35%
flops behind clock gates     99.25%                  99.25%                  at least 92%
scan                         32 chains, longest 372  32 chains, longest 372  shift simulation passes
hand-off checks              pass                    pass                    pass
============================ ======================= ======================= =========================

Every bar is met and the aim is met. The port skew at TT and FF is 7.3 and 4.1 ps larger than run Z's, within the
specification's 55.6 ps; the port registers' delay is now built of BUFx2 and balanced at SS, and the cause of the
larger spread at the faster corners was not read further. The total power at sign-off, 33.97 mW against 35.71 mW,
rests on the SRAMs' typical-only views (24.81 mW of SRAMs at the specification's figures) and is an estimate, as
are the IR drop and the SRAM paths' timing.

Comparison with run Z
---------------------

Run Z's build folder did not survive the replacement of the machine, so run AI is compared with what was recorded
of run Z (runs/r16_release_1_0.rst), figure by figure, with the cause of each difference:

- Synthesis, floorplan and placement: unchanged inputs. 2_floorplan.odb has md5 7b1a562f, as run Z's. The
  synthesized cells (94,803), flops (11,593), clock gates (344), timed endpoints (50,054) and exceptions (20 on
  550 endpoints) are equal.
- Clock tree: 3,564 clock-tree cells with the present patterns of scripts/cell_breakdown.tcl. 88 of them are the
  BUFx2 added at chain feet (80281db). The other 114 cells that the present patterns move from logic to the clock
  tree (86 delay buffers inside modules, 16 port taps, 12 SRAM taps) are of kinds that run Z's tree has too, and
  run Z's logic row of 74,430 held them; 74,430 - 114 = 74,316, run AI's logic row.
- Hold buffers: 15,240 against 11,133. The global-route stage put 5,912 in front of SI and D pins (run Z's layout:
  5,540), since the BUFx2 tree left hold at -69.3 ps there against -41.6 ps. The ECO stage's repair left 9,328 (its
  log counts 2,242 insertions; run Z's ECO, by difference: 5,593), because it aims 20 ps beyond zero instead of 16
  and now times the registers below the cloned slice gates with their annotated clock nets, 29 ps later than before
  (runs/r17_power_recovery.rst).
- Repair buffers 12,139 against 12,144; placed cells 117,260 against 113,067. Cell area 15,183.3 against
  14,922.7 um2 (+1.7%) and wire length 796,173 against 788,997 um (+0.9%): 4,107 more hold buffers and the delay
  elements made smaller (283 on this placement); the two were not separated by cell.
- Setup +3.78 ps against +2.56 ps: the ECO stage repairs setup 10 ps beyond zero on sign-off's view of the port
  budgets, and the threshold stage's floor keeps it. Hold +12.06 ps against +9.50 ps: the threshold stage's
  hold-margin pass moved two flops to RVT (runs/r17_power_recovery.rst).
- SLVT share 1.25% against 19.35%, leakage, and power: the threshold stage and the tree, above.
- Clock slew 41.6 ps against 49.4 ps at TT, at g_residue_store[3] read_data[26]; the cause of the change was not
  read.
- Clock arrival means at sign-off's reference registers: clk 621, 453 and 360 ps at SS, TT and FF (run Z's notes:
  620, 455 and 364 ps); clk_reg 153, 110 and 86 ps (153, 110 and 86).
- Bench figures (first grant 25 cycles, slot 12 cycles, workload window 329 to 3,662 ns), coverage (lines 100%,
  branches 99.5%) and mutants (26 of 30, control 20 of 20): equal, since RTL and testbench are unchanged.
- Partial-load accepted rate on the routed netlist: 0.05435 descriptors a cycle on each of inputs 0, 5, 10 and
  15 (100.2% of line rate), 12.41 copies served a slot, backlog 23 to 265, as in run Z.

Against record run AH, whose report was lost: the record check passed on all 19 figures, the threshold stage made
the same 29,371 swaps, and the final stage gave the same 117,260 cells, 15,183.3 um2, +3.78 ps and +12.06 ps.
Stages through detailed route have the md5s of runs AE and AG (place 954f6ecb, 4_cts e6cacd7b, 5_grt b92402d6,
5_route 59b6bbe8), and the ECO stage inserted 2,242 hold buffers with +9.20 ps after it, as in run AG.

Hand-off views and their checks
-------------------------------

``make signoff`` wrote every view to build/flow/handoff: final.gds, snowdon_mcs.lef, the three Liberty models,
final.v, final.spef, func.sdc, shift.sdc, func_model_<corner>.sdc, pin_order.txt and the reports. Each Liberty
model is written in an OpenROAD session with only its own corner loaded (flow/handoff.tcl), from the functional
constraints without ``set_driving_cell``.

The hand-off checks were run on run AI's views with the commands of ``make -f flow/flow.mk handoff-arcs
lef-readback`` at bacc07c, outside make, so that no stage of the release folder could be touched.
scripts/handoff_arcs.tcl, model minus netlist, rising edge, ps:

================= =============== ======= ======= =======
port              arc             slow    typical fast
================= =============== ======= ======= =======
desc_data[0]      setup           0.00    0.00    -0.00
desc_data[0]      hold            0.00    0.00    0.00
grant_valid[0]    clock-to-output -0.40   -0.39   -0.41
xbar_sel[0]       clock-to-output -0.58   -0.57   -0.57
reg_wdata[0]      setup           0.00    -0.00   -0.00
reg_wdata[0]      hold            0.00    -0.00   -0.00
reg_rdata[0]      clock-to-output -1.12   -1.06   -1.03
reg_ack           clock-to-output -1.92   -1.67   -1.51
================= =============== ======= ======= =======

.. code-block:: text

   PASS handoff_arcs slow: 16 arcs read from both views, 0 beyond 2% or 2 ps
   PASS handoff_arcs typical: 16 arcs read from both views, 0 beyond 2% or 2 ps
   PASS handoff_arcs fast: 16 arcs read from both views, 0 beyond 2% or 2 ps

The checks agree to the hundredth of a ps, and the models' clock-to-output arcs are 0.4 to 1.9 ps faster than the
netlist's (under 1%), for the cause given in release 1.0's record: a load-indexed table with a lumped pin
capacitance leaves out part of the port wire's RC delay. reg_ack's slow rising arc is 1.92 ps short (run Z:
2.07 ps, the one row beyond 2 ps there); its port load is now 8.49 fF (run Z: 7.97). Slow corner, in full:

.. code-block:: text

   port             arc             edge clock       model   netlist     diff    diff%     derated load_fF
   desc_data[0]     setup           rise clk       -369.78   -369.78     0.00     0.00     -333.11       -
   desc_data[0]     hold            rise clk        418.51    418.51     0.00     0.00      456.34       -
   grant_valid[0]   clock_to_output rise clk        815.95    816.35    -0.40    -0.05      857.17    5.65
   xbar_sel[0]      clock_to_output rise clk        899.57    900.15    -0.58    -0.06      945.16    6.21
   reg_wdata[0]     setup           rise clk_reg    -28.55    -28.55     0.00     0.00      -18.94       -
   reg_wdata[0]     hold            rise clk_reg     57.25     57.25     0.00     0.00       67.39       -
   reg_rdata[0]     clock_to_output rise clk_reg    265.00    266.11    -1.12    -0.42      279.42    8.22
   reg_ack          clock_to_output rise clk_reg    299.89    301.81    -1.92    -0.64      316.90    8.49

The check failed, as it should, on the slow model with the setup arc of desc_data[0] removed ("model has no setup
arc from clk to desc_data[0] (rise)") and on the one with grant_valid[0]'s rising clock-to-output scaled by 1.05
("1 rows beyond both 2% and 2 ps").

scripts/lef_readback.tcl on run AI's abstract:

.. code-block:: text

   PASS pin_order      1845 listed pins against 1845 LEF signal pins, 0 differ, 0 LEF pins not listed
   PASS size           macro 311.850 x 124.740 um with origin 0.000 0.000, DEF die 0.000 0.000 311.850 124.740 um
   PASS def_pins       1845 DEF pins against 1845 LEF signal pins, 0 differ in layer or box
   PASS obstructions   15 boxes on 15 layers: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
   PASS lef_readback: size, pin order, DEF pins and obstructions agree

It failed on the pin list with desc_data[0] moved (pin_order) and on the abstract with that pin on M5 (pin_order
and def_pins).

Pending and checked in part
---------------------------

- signoff/pending keeps one row, power_ratios: 51.2% of full-load standard-cell power at partial load against the
  specification's 40% (idle 6.7% meets 15%). The cause is release 1.0's: the partial-load inputs at fanout 8 keep
  the matcher, queue pairs and residue stores near full load; with no power above the unit gates the ratio would
  still be about 42% (run R). Meeting 40% was not a goal of this release.
- DRC: the deck runs on 84 of the die's 416 windows in each draw. On run AI's GDS the default draw passed in the
  sign-off run, and after it ``signoff run signoff/snowdon_mcs.toml --only drc --seed N -j 3`` for N = 2 to 9,
  four at a time in the release folder with their own --out folders, passed in every draw (21 to 23 minutes
  each). scripts/drc_window_count.py counts 286 of the 416 windows drawn (144 after seed 2, 239 after seed 5);
  86 of the 130 never drawn lie in the four rows over the SRAMs (rows 9 to 12 of 13), and those 130 were not
  checked on this layout.
- Equivalence: in the RTL-to-netlist check, 133 of the 36,166 compare points (11,310 of 11,443 registers' next
  states proved) rest on 64 random runs of 20,000 cycles instead of a proof, with 0 differences; release 1.0's
  records give 123. The synthesized netlist is the same, and why ten more points went unproved was not read.
- SRAMs: typical-only views and empty layout, so the SRAM paths' timing, the total power and the IR drop are
  estimates.
- Mutants: four of the main draw survive, each in logic whose value no port shows (runs/function_bench_mutants.rst).
