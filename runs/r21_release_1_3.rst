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

Run AP repeats run AO's flow from the ECO stage in the same checkout at 900db09, whose earlier stage inputs are
unchanged, and then runs the full sign-off.
