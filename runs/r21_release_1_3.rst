Tie cells and hold buffers off the shared tail, runs AO and AP
==============================================================

Run AN, the layout of the order of loading, failed the electrical check on one pin: a constant-0 net from a single
TIELOx1 cell in the register block ran 247 um across the die to its loads, and the far load in residue store 3 saw
0.3395 ns of slew against 0.32 ns. No flow stage split a tie cell's fanout.

Tie cells
---------

The placement stage now starts with ``repair_tie_fanout`` on TIELOx1 and a legalization (140af36), so every TIELO
load gets a tie cell of its own beside it. The four TIEHI nets, each driving one residue SRAM's pins within 6 um,
stay as they are. On run AN's stitched database the command added 391 cells and left no tie net longer than 1.2 um.

Run AO
------

``make -f flow/flow.mk build/flow/final.gds NUM_CORES=12`` from a clean clone of 140af36 with an empty build folder,
2 hours 42 minutes to GDS. Placement inserted the tie cells:

.. code-block:: text

   [INFO RSZ-0042] Inserted 428 tie TIELOx1_ASAP7_75t_L instances.

Up to global route the run tracked run AN (setup -1.07 ps after the clock tree against -1.39 ps, -2.63 ps at global
route against -4.23 ps). In the ECO stage, ``repair_timing -hold`` stopped short on two matcher flops:

.. code-block:: text

       final |       0 |     132 |            0 |    +3.1% | -42.333 | -77.919 | u_matcher/candidate_key_q[101]$_DFF_P_/D

The stage's own rounds then put three buffers at each of their D pins. The short path from
``g_head_stage[7].u_head_stage/nominee_key[11]`` reaches ``candidate_key_q[101]`` through one AO222 and one AO21, and
the long path from ``nominee_key[9]`` through the matcher's compare shares the AO21 and everything after it, so the
buffers at the D pin cost setup as much as they gained hold. After the reroute the endpoint read -26.9 ps of setup
at SS and -10.8 ps of hold at FF. The SLVT stage recovered setup, and the hold-margin pass of the threshold stage
could not move the launching flops without shortening their setup paths:

.. code-block:: text

   hold margin: u_matcher/candidate_key_q[101]$_DFF_P_/D at -9.67 ps, g_head_stage[7].u_head_stage/nominee_key[11]$_DFF_P_ keeps SDFHx1_ASAP7_75t_L (setup short, hold after -1.12 ps)
   worst setup at SS: 3.46 ps before, 4.38 ps after
   worst hold at FF: -10.81 ps before, -9.67 ps after

Run AO was not sent to sign-off, since its final hold at FF was -9.67 ps.

Hold buffers where the short path branches off
----------------------------------------------

The ECO stage's own rounds now place each buffer in front of the pin of the endpoint's worst hold path that has
the most setup slack, which is where the short path leaves the setup paths (900db09), and run up to ten rounds, to
12 ps at FF. On run AO's ECO database with its parasitics, the rounds chose ``u_matcher/_20129_/A1`` (735 ps of setup
slack) for ``candidate_key_q[101]`` and the matching pins for the other ends, and reached +12.1 ps of hold with 18
buffers, without moving setup.

Run AP
------

Run AP is ``make -f flow/flow.mk build/flow/final.gds NUM_CORES=12`` in run AO's checkout, fast-forwarded to
900db09, which reran the stages from the ECO stage on (1 hour 35 minutes), and then, at 9c7bc26, whose stage inputs
are the same, ``make signoff NUM_CORES=12 SIGNOFF_RECORD=--record``. The stages up to detailed routing are run AO's.

The ECO stage's rounds inserted 19 buffers and every hold miss found a pin with room:

.. code-block:: text

   19 hold buffers inserted by hand
   worst setup at SS: 2.12 ps before, 3.08 ps after
   worst hold at FF: 10.66 ps before, 12.16 ps after

The sign-off run passed slack in both modes at every corner (36 items), crossings, IR, power, DRC, LVS,
equivalence, gate-level simulation, bench, coverage and mutants, and failed the electrical check on 13 clock pins and, below, the port skew:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1638 s
         fail slew/func/SS: 13 pins over; worst u_matcher/g_candidate_output[0].g_candidate_group[1].u_candidate_gate/u_icg/CLK 0.3728 ns (at most 0.32)
         fail slew/func/TT: 13 pins over; worst u_matcher/g_candidate_output[0].g_candidate_group[1].u_candidate_gate/u_icg/CLK 0.3669 ns (at most 0.32)
         fail slew/func/FF: 13 pins over; worst u_matcher/g_candidate_output[0].g_candidate_group[1].u_candidate_gate/u_icg/CLK 0.3782 ns (at most 0.32)

The clocks check, the last of the run (115 minutes), failed the port skew at every corner:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 6875 s
         fail port_skew/func/SS/clk: 0.062452 ns (at most 0.05555), g_residue_store[2].u_residue_store/g_port[0].port_pointer[8]$_SDFFE_PP0P_/CLK at 0.7425, mean 0.68; 34 of 1765 port registers over
         fail port_skew/func/TT/clk: 0.065005 ns (at most 0.05555), ...; 34 of 1765 port registers over
         fail port_skew/func/FF/clk: 0.066992 ns (at most 0.05555), ...; 34 of 1765 port registers over
   SIGNOFF FAIL snowdon_mcs (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures: setup +3.08 ps at SS and hold +12.16 ps at FF, IR drop 1.32%, total power 34.01 mW (an
estimate, on the SRAMs' typical-only views), mean clk arrival 680 ps at SS. The 34 late port registers were not
read one by one; the worst is a grant pointer register of residue store 2, 62 ps after the mean. The tree's
port-register step, which holds them within the limit in runs AK and AN, did not here, and its log was not read
for the cause.

The own checks on the final database:

.. code-block:: text

   PASS outline: ... utilization 52.24% for the present netlist in the frozen core against 52% (now 60.01% with taps and repair, without fill)
   FAIL power_ratios: idle 7.1% (limit 15%), partial 52.1% (limit 40%) of full-load standard-cell power 9.21 mW
   PASS scan_structure: 32 chains, 11633 of 11641 flops chained, longest 374 (limit 500), 8 outside (0 unexpected)
   PASS scan_shift: 32 chains, 446 shift cycles at 10 ns, 2671 bits compared, 0 mismatches
   PASS clock_gating: 99.25% of flops behind a clock gate (11554 of 11641), target at least 92%
   PASS slvt_share: 2.11% SLVT (2520 of 119509 cells) in final.odb, limit 25%
   PASS xcheck: 0 unknown control output samples in 555 core and 153 register cycles after reset acted, 0 other problems

=============================== ======================= =======================
figure                          run AN                  run AP
=============================== ======================= =======================
setup at SS, flow's final       +5.36 ps                +3.08 ps
hold at FF, flow's final        +12.81 ps               +12.16 ps
placed cells, flow's final      117,868                 119,509
cell area, flow's final         15,243.0 um2            15,342.5 um2
full-load standard cells        9.28 mW                 9.21 mW
partial-load ratio              52.1%                   52.1%
idle ratio                      7.0%                    7.1%
SLVT share                      2.00%                   2.11%
starting utilization            52.24%                  52.24%
electrical check                1 pin over (tie net)    13 pins over (clock gates)
port skew at SS                 within 55.6 ps          62.5 ps, 34 registers over
=============================== ======================= =======================

The tie cells did what they were for: no tie net is among the electrical check's pins. The 13 pins are clock
gates of the matcher on one net of the tree, driven by the balancing buffer ``delaybuf_81_clk`` (BUFx12) at
x = 217 um, whose 30 loads spread from x = 142 to 220 um and y = 7 to 43 um. Read on the final netlist with its
parasitics at TT, the buffer's output has 36 ps of slew and its farthest gate 367 ps, so the wire alone makes it.
Run AN's tree has no such net. The tree's far-sink step gives a buffer of its own only to registers more than
40 um from their driver, never to clock gates. The placement estimate already shows it: on run AO's clock-tree
database the worst clock-gate pin reads 651 ps of slew, and 56 gate pins read more than 150 ps.

One change was tried at the clock-tree stage alone, on run AO's placement: the far-sink step extended to clock
gates. It added 28 buffers (61 against 33), and the worst gate pin read 399 ps in the same estimate, 27 pins above
150 ps. The gates of this net still had no buffer of their own, so the change was not kept. Read from the clock-tree
script, the likely reason is the order of its steps: when the far-sink step runs, these gates still sit behind
short delay chains whose top buffers are the balancing buffer's loads, and neither step looks at a chain top; the
later step that moves chains below the gates then puts each gate's clock pin on the balancing buffer's net, with
its 75 um of wire. This was not confirmed by a run. The next run needs every clock sink more than 40 um from its
driver buffered after the last step that moves clock pins.

Run AP's record (``--record``) was not committed, since the layout is not signed off; runs/signoff.csv stays run
AK's, which run AM repeated.
