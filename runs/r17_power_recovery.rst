Power recovery for release 1.1: delay elements and threshold voltages
=====================================================================

Release 1.0 (run Z) draws 10.88 mW of standard-cell power at full load, 5.88 mW at partial load (54.1%) and
1.03 mW idle, and about 70% of it is clock power. This record covers the recovery that keeps the frozen RTL, the
outline and the locked testbench: smaller delay elements in the clock tree, some of them moved below their gates,
and a stage that moves cells with slack to a higher threshold voltage. Every power figure here is of standard
cells at the typical corner from ``scripts/power_ratios.tcl`` with the bench's idle, partial-load and full-load
activity on the netlist of the stage named. The activity rests in part on the SRAMs' typical-only views, so the
figures are estimates in that sense. Aim and bar, which are ours and not the specification's limits:

- aim: full-load standard-cell power 10% below run Z's, at most 9.79 mW;
- bar for a release: lower than run Z's at partial and full load, idle not higher, the partial-load ratio not
  above 54.1%, and everything else of release 1.0 held (SIGNOFF PASS with the lock and the die-area goal, setup
  slack >= 0 at SS, the +9.5 ps hold margin at FF, port skew, clock slew, IR drop, SLVT share at most 19.35%,
  gated flops, scan and the hand-off checks).

The testbench is now among the locked files. ``signoff lock`` on the project at 645b0b8:

.. code-block:: text

   pass files: 0 of 7 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Run Z's tree by instance
------------------------

``scripts/clock_buffers.tcl`` counts the clock buffers of a database by part (the parts of the power check: the
nearest clock gate above a buffer decides) and by the stage step that made them. On run AA's routed database,
which is run Z's layout (below), every one of the 2,418 clock buffers is a BUFx12:

========================== =========== ======= ============
part                       kind        buffers single load
========================== =========== ======= ============
ahead of the gates         tree        31      6
ahead of the gates         tree delay  19      19
root gate to unit gates    tree        26      8
root gate to unit gates    tree delay  114     83
root gate to unit gates    branch trim 50      45
root gate to unit gates    port trim   16      16
root gate to unit gates    SRAM tap    12      8
below the slice gates      tree        187     44
below the slice gates      tree delay  129     115
below the slice gates      branch trim 27      27
below the unit gates       tree        1,807   11
========================== =========== ======= ============

- The tree builder's delay buffers, the branch trims of the gated-branch balancing and the port trims are chains
  of BUFx12, each buffer driving the next or one clock pin beside it. They are only delay, and there are 297 such
  single-load buffers in the parts that run whenever any input is busy or always (ahead of the gates, root gate
  to unit gates, below the slice gates).
- A third of the tree builder's delay buffers carry a module prefix in their names
  (``u_matcher/.../delaybuf_21_clk``). Attempt C (r12_clock_power_attempt) matched ``delaybuf*`` and missed them.
- The 1,807 leaf buffers below the unit gates drive 7 to 10 flops each and run only while their unit gate is
  open (0.89 mW at full load, routed). They stay as they are in this round.

What was tried
--------------

Run AB (not committed) took attempt C's change again, BUFx2 for the tree builder's delay buffers before the
gated-branch balancing, and moved each gate's delay chain below the gate. Global route's repair stopped at
-44.2 ps on 944 endpoints and the run was stopped. The launch path showed the cause: a BUFx12 at the foot of a
chain now drove 44 clock pins (136 fF, 165 ps slew). With BUFx2 in the chains, the balancing's rule that no clock
pin moves onto a BUFx2 sent the late gates further up the tree, onto the few BUFx12 left, and the moved chains'
gates pulled the wire to the gate onto their source nets.

The change kept (80281db) leaves the balancing as it was, so the tree has run Z's topology up to the port-register
step, and works on the finished tree:

- Delay elements: every buffer of the tree builder's chains, the branch trims and the port trims that drives one
  pin within 15 um becomes a BUFx2 (283 on run Z's placement). A BUFx2 is 5 to 8 ps faster than a BUFx12 with its
  light load, so a first trial left the registers -42 to +38 ps from their run Z arrivals. Each chain is now
  brought back to the mean arrival of the registers below it, outer chains first, by BUFx2 added at its foot (83
  in two passes). The port-register balancing then runs on this tree and builds its own delay of BUFx2.
- Delay below the gates: a gate whose clock pin is fed by a chain of such BUFx2, whose chain starts within 15 um
  of the gate, and whose enable has the chain's delay plus 25 ps of setup slack, gets the chain below it, where it
  runs only while the gate is open. The port gates keep theirs. 28 gates with 46 elements moved; the branches
  more than half an element off their former mean were corrected (10).

Port registers after the tree step lie from -19.5 to +25.0 ps of the mean at SS (run Z's tree step: -15.2 to
+27.6 ps).

Run AD, 80281db from run AA's placement to global route on 8 threads, against run AA at global route, placement
parasitics, mW:

=============================================== ========================= =========================
part                                            run AA: idle/partial/full run AD: idle/partial/full
=============================================== ========================= =========================
clock tree ahead of the gates                   0.282 / 0.282 / 0.282     0.200 / 0.200 / 0.200
clock tree from the root gate to the unit gates 0.002 / 1.621 / 1.621     0.001 / 0.976 / 0.976
clock tree below the slice gates                0.003 / 0.512 / 2.322     0.002 / 0.392 / 1.697
clock tree below the unit gates                 0.019 / 0.407 / 0.797     0.020 / 0.409 / 0.804
clock gates                                     0.001 / 0.104 / 0.207     0.001 / 0.102 / 0.200
standard cells                                  0.932 / 5.314 / 9.844     0.850 / 4.468 / 8.498
partial-load ratio                              54.0%                     52.6%
=============================================== ========================= =========================

The flops and logic parts move by under 0.01 mW. Timing at global route, against run AA: setup -2.49 ps (TNS
-5.1 ps) against +0.18 ps, hold -69.3 ps against -41.6 ps before the ECO stage, 5,912 hold buffers against
5,540, no overflow.

Threshold stage
---------------

``flow/eco_vt.tcl`` runs on the routed database after the SLVT swap stage, on extracted parasitics with the SS and
FF views. It moves cells one threshold step up (SLVT to LVT, LVT to RVT) in three passes, at worst setup slacks
through the cell of 120, 60 and 30 ps (SLVT) and 160, 80 and 40 ps (LVT). After each pass every endpoint must keep
its setup and hold slack at SS and FF, or 10 ps where it had more, and steps are taken back along the worst path
of each endpoint below its floor; a last check on fresh delays takes back what still falls short.
``flow/eco_vt_apply.tcl`` makes the chosen swaps on the database in a session without libraries, as the SLVT swap
stage does. Flops keep their threshold voltage: the RVT flops' clock pins are 3% lighter, and a trial with them
moved shifted clock arrivals enough that about 910 endpoints fell below their floors.

On run AA's routed database (run Z's layout), 4 threads, 6 min 47 s:

==================================== ======================== =======================
figure                               before                   after
==================================== ======================== =======================
cells moved up                       n/a                      29,628
SLVT to RVT, SLVT to LVT, LVT to RVT n/a                      16,856, 3,543, 9,229
SLVT / LVT / RVT cells               21,874 / 24,769 / 66,424 1,475 / 19,083 / 92,509
SLVT share                           19.35%                   1.30%
leakage at SS, all cells             3.557 mW                 2.257 mW
leakage at TT, standard cells        0.285 mW                 0.075 mW
worst setup at SS                    +2.56 ps                 +3.73 ps
worst hold at FF                     +9.50 ps                 +9.50 ps
==================================== ======================== =======================

``eco_vt_apply.tcl`` fails on a list that names a missing instance or a wrong master (tried once each).

Run AE: the record run
----------------------

Run AE is ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` at 645b0b8 on run AA's build folder, so that every
stage from the clock tree on ran again (the stages before it have the same inputs as run Z). Its ECO stage stopped
once on congestion left by the incremental global route after the repairs (GRT-0116). Since the stage removes and
routes every wire again anyway, it now gives the whole design a fresh global route after the repairs, which must
end without overflow (a8864e4); the run went on from the ECO stage and its detailed route left 0 markers.

Standard-cell power, routed netlist with its SPEF (own power check), mW:

=============================================== ========================= =========================
part                                            run AA: idle/partial/full run AE: idle/partial/full
=============================================== ========================= =========================
clock tree ahead of the gates                   0.369 / 0.369 / 0.369     0.292 / 0.292 / 0.292
clock tree from the root gate to the unit gates 0.002 / 1.866 / 1.866     0.001 / 1.229 / 1.229
clock tree below the slice gates                0.003 / 0.604 / 2.719     0.002 / 0.483 / 2.094
clock tree below the unit gates                 0.019 / 0.453 / 0.887     0.020 / 0.455 / 0.894
clock gates                                     0.001 / 0.109 / 0.228     0.001 / 0.107 / 0.222
logic, head stages                              0.161 / 0.539 / 1.348     0.019 / 0.389 / 1.192
logic, matcher                                  0.090 / 0.503 / 0.941     0.029 / 0.416 / 0.835
standard cells                                  1.027 / 5.884 / 10.877    0.617 / 4.678 / 9.146
ratios, idle and partial                        9.4%, 54.1%               6.7%, 51.1%
=============================================== ========================= =========================

The clock parts fall by 1.34 mW at full load, and the logic parts fall at every load, most of it leakage of the
cells that the threshold stage moved up. Full-load standard-cell power is 9.15 mW, 15.9% below run Z's 10.88 mW,
so the aim (at most 9.79 mW) is met in this run. Partial load falls to 4.68 mW (51.1%), idle to 0.62 mW (6.7%).
The threshold stage moved 29,636 cells up (SLVT share 19.19% to 1.19%; leakage at SS 3.54 to 2.24 mW) in about
8 minutes. Most of the 0.41 mW taken off idle power is its leakage saving, so the stage stays.

Sign-off, against run Z:

=========================== ================= =================
figure                      run Z             run AE
=========================== ================= =================
verdict                     SIGNOFF PASS (29) SIGNOFF FAIL: slack
setup at SS                 +2.56 ps          -6.59 ps
hold at FF                  +9.50 ps          +5.23 ps
power (SRAMs 24.8 mW)       35.71 mW          33.93 mW
port skew                   45.2 ps           44.2 ps
clock slew                  49.4 ps           41.3 ps
IR drop                     1.33%             1.32%
placed cells                113,067           113,914
SLVT share                  19.35%            1.19%
=========================== ================= =================

Every other check passed: lock, goals, DRC, LVS, routing, clocks, IR and the rest. Two things miss the bar:

- Setup: one endpoint, ``desc_valid[15]`` to ``root_enable``, misses by 6.6 ps. The threshold stage had moved two
  cells of that path up (``_1044_`` and ``input1031``, LVT to RVT) while the endpoint kept its floor in the stage's
  own timing, which reported +8.9 ps at the final stage. Sign-off times port paths from a reference register at the
  mean clock arrival that it picks itself, and the stage's constraints picked another one, about 15 ps away. The
  threshold stage now leaves every cell on a path from or to a data port at its threshold voltage (9,580 cells in
  the input cones, 2,206 in the output cones).
- Hold: +5.23 ps at FF at sign-off, against the +9.5 ps that the integration notes give the top. The ECO stage's
  hold repair aims 16 ps beyond zero; its reroute took the worst endpoint, an SRAM data pin, to +6.6 ps, and the
  fill to +5.2 ps. The hold aim is raised to 20 ps.

runs/signoff.csv is not renewed from this run. Both fixes are in run AF, which starts from run AE's detailed route.

Run AF: the fixes on run AE's detailed route
--------------------------------------------

Run AF is ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` with the flow of ec69ce7, in a build folder that
held only run AE's synthesized netlist and detailed route (``-o build/flow/5_route.odb``), so the ECO stage and
every stage after it ran again. The ECO stage's hold repair at 20 ps inserted 1,157 hold buffers (run AE: 623),
its reroute left 0 markers, and the worst hold at FF was +12.06 ps after it; one SLVT swap followed. The threshold
stage kept 12,108 cells on port paths at their threshold voltage and moved 29,350 others up (SLVT share 18.53% to
1.25%, leakage at SS 3.55 to 2.26 mW), with worst setup +3.11 to +4.24 ps and hold at FF unchanged. The final
stage, after fill, read +4.24 ps setup and +9.39 ps hold, with 117,955 placed cells.

Own power check on the routed netlist: 9.19 mW at full load, 4.70 mW at partial load (51.2%) and 0.62 mW idle
(6.7%), so the aim is met with 0.60 mW to spare. The clock parts equal run AE's to 0.001 mW, and full-load power is
0.044 mW above run AE's. Run AF places 4,041 cells more than run AE, of which 534 are the further ECO hold buffers;
where the rest come from in the ECO stage was not read.

Its verdict is SIGNOFF FAIL with 27 checks passed and slack failed. Sign-off's hold report at FF gives +9.4 ps, 0.1 ps
short of release 1.0's +9.5 ps. Sign-off fails again on one endpoint, by 3.9 ps: ``desc_valid[13]`` to ``root_enable``.
The threshold stage left this path alone, so the cause is not the threshold steps but the capture clock. ``root_enable``
is an ungated flop at the end of the chain of 19 delay elements ahead of the root gate, and at sign-off it is clocked 65
ps before the reference register (0.602 against 0.667 ns at SS), where the input budget of 450 ps counts from. The BUFx2
chain was brought back to its registers' mean arrival on placement estimates; routed, its elements give 19 ps each, and
the rest of the tree, with its longer wires, got slower than estimated, which the chain of compact BUFx2 did not. In
release 1.0 the same path was mended by the SLVT swap stage (``_1046_``). Here the flow's own timing, whose port budgets
count from a reference register that its constraints choose, saw slack on it (+8.9 ps in run AE), so no stage mended it.
Not yet tried: holding the delay chains ahead of the root gate and in front of the ungated port registers at BUFx12, or
giving the swap stage the sign-off reference register.

Why the flow's timing and sign-off's differed
---------------------------------------------

Run AF's databases were timed again in OpenROAD sessions of our own, on its final database, to find why the flow
read +8.9 to +13.1 ps on the root_enable path where sign-off read -3.9 ps, and +12.1 ps of hold at FF in the
threshold stage where the final stage and sign-off read +9.4 ps. Two causes, both in how the ECO stages loaded
the routed database:

- Order of reading. Sign-off reads the parasitics, then the constraints, then the parasitics again. The flow's
  stages read the constraints first. The constraints pick the reference register of the port budgets
  (``at_mean_arrival``) from the clock arrivals of the moment they are read, so the flow picked another register
  and the path into root_enable read +13.07 ps (SS and FF loaded, constraints first). With only SS loaded and the
  parasitics read first, the same database and SPEF gave -3.91 ps, sign-off's figure to the hundredth, and with
  both corners loaded and the parasitics first, -3.79 ps. The flow's own SPEF and sign-off's gave the same figure.
- Names of cloned gates. Gate cloning had named copies of the slice gates 12 to 15 after the originals' full paths, with
  a plain slash (``clone_1_g_slice_gate[14].u_slice_gate/u_icg``). The SPEF reader found none of their pins (STA-1648
  and STA-1650, 120 to 168 warnings in each ECO stage's log of runs AE and AF), so the ECO stages timed the registers
  below those gates with unannotated clock nets, 29 ps early. Only the final stage renamed them. The scan path from
  g_ingress[8] parity_drops[1] into g_ingress[14] empty_counted SI read +38.3 ps of hold with the threshold stage's SPEF
  and +9.39 ps in the final stage's.

flow/routed_timing.tcl (7857d91) now loads every routed stage (ECO, swap, threshold, final) the same way: the
clones are renamed on loading, the parasitics are read before and after the constraints, and any warning of the
SPEF reader stops the stage. On run AF's ECO database the same session then reads -3.42 ps on the root_enable
path and +9.54 ps of hold at FF. Loaded without the renaming, that database stopped at the first SPEF warning
(STA-1648, ``clone_1_g_slice_gate[13]``), which is the check's failing case.

Run AG: the ECO stages with sign-off's timing
---------------------------------------------

Run AG is ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` at 7857d91 on run AE's build folder, so the ECO
stage and every stage after it ran again from run AE's detailed route. The ECO stage saw the root_enable path
short, repaired setup, and inserted 2,242 hold buffers (run AF: 1,157), since the registers below the cloned gates
were now timed with their real clock; its reroute left 0 markers. After it the flow read +2.75 ps of setup and
+9.20 ps of hold at FF; no SLVT swap was needed. The threshold stage moved 29,369 cells up (leakage at SS 3.55 to
2.25 mW) with setup +3.78 ps and hold unchanged. Sign-off's slack check then passed all 36 items, with the flow's
figures: setup +3.8 ps at SS (g_queue_pair[0] pin_address[0]) and hold +9.2 ps at FF. The root_enable path met.

The hold figure is 0.3 ps short of the +9.5 ps kept for the top, at an SRAM data pin (g_queue_pair[0] wd_in[16]):
the ECO stage's hold repair had aimed 20 ps, and the reroute moved the SRAM tap's clock. The path is the flop
pin_data[16] (LVT), a hold buffer and an inverter, both RVT, with 340 ps of setup slack: the threshold steps had
nothing to move on it, since flops keep their threshold voltage there. The run was stopped during sign-off, after
the slack check, so that the fix could follow. runs/signoff.csv was not written.

The threshold stage now ends with a hold-margin pass (5312292): the flop that launches the worst hold path of each
endpoint below 12 ps at FF moves one step up if every setup path through its pins keeps min(its slack, 10 ps) at
both corners. On run AG's database it moved two flops to RVT: wd_in[16] of g_queue_pair[0] went from +9.20 to
+19.35 ps and wd_in[11] of g_queue_pair[5] from +11.38 to +21.30 ps, and the stage's worst hold at FF became
+12.06 ps, with setup +3.78 ps at SS.

Run AH: the record of the final stage inputs
--------------------------------------------

Run AH is ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record`` at 5312292 on run AG's build folder, so the
threshold stage and every stage after it ran again. The threshold stage moved 29,371 cells up, two of them the flops
above; its worst hold at FF was +12.06 ps and its worst setup at SS +3.78 ps. The final stage read the same two
figures, with 117,260 placed cells and a cell area of 15,183.3 um2. Sign-off ran to its end and wrote
runs/signoff.csv: setup slack 0.00378 ns, hold slack 0.012061 ns, 33.9716 mW of power at sign-off's default
corner, a cell area of 15,183.3 um2 and 796,173 um of wire. The machine was then shut down before the verdict was
read, and the build folder, with sign-off's report and every log, was lost with it, so run AH's verdict is not
known. Its record is committed as it was written; the release run below starts from a clean checkout of the
commit that holds it, and its record check compares its figures with these.
