Run W: hold margin inside the block
===================================

Run S met hold at FF by +3.8 ps on register-to-register paths inside the block. The Liberty models carry no
internal paths, so the top times them flat from the block's netlist and parasitics, and the signoff command's
notes on closing (``signoff help closing``, ASAP7 at 20,000 cells and more) report that such a flat run read hold
inside a block 4 to 6 ps worse than the block alone. Our +3.8 ps would not cover that, so we moved about 10 ps of
hold margin into the block. Run W is that change, made on run U's global-route database, which equals run S's
(r12_clock_power_attempt), on 12 threads.

First try: a larger hold margin in the ECO stage
------------------------------------------------

The ECO stage's hold repair aimed 10 ps beyond zero, and the reroute after it took run S from +10 to +3.8 ps. It
now aims 16 ps beyond. The detailed route left 0 markers, and the ECO stage found the 131 setup endpoints before
repair (-33.7 ps, TNS -597 ps) that run R's record gives:

.. code-block:: text

   [INFO RSZ-0046] Found 4007 endpoints with hold violations.
       final |       0 |     530 |            0 |    +1.9% |  16.000 |   0.000 | g_ingress[0].u_ingress/...
   5649 cells new or resized
   router markers left: 0

The final stage then read:

.. code-block:: text

   worst slack max -0.59
   worst slack min 9.50
   root_enable$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1660.38 1660.97   -0.59 (VIOLATED)

Hold came out at +9.5 ps, as aimed, but the reroute took setup from the repaired +10.3 ps to -0.59 ps on one
endpoint, the enable flop of the root clock gate, against +6.9 ps in run S. The sign-off run was stopped as it
began, since in runs R and S the sign-off setup figure equalled the final stage's.

Second try: threshold swaps on the routed database
--------------------------------------------------

Another ECO round with a full reroute would move setup and hold again and take over an hour here. The new stage
``flow/eco_swap.tcl`` (``5_eco_swap.odb``, between the ECO and final stages) mends such last setup misses
without touching a wire instead. It extracts the routed database, and for the worst endpoint under +2 ps at SS
tries the SLVT twin of each cell on its path. An ASAP7 cell and its SLVT twin have the same outline and pins and
differ only in the threshold implant. The swap that raises the endpoint most is kept, provided that every hold path
through the cell keeps at least 10 ps at FF. It took three swaps:

.. code-block:: text

   root_enable$_DFF_P_/D: -0.59 -> 27.72 ps by _1046_
   g_head_stage[2].u_head_stage/nominee_request[3]$_DFF_P_/D: 0.20 -> 22.23 ps by g_head_stage[2].u_head_stage/_3981_
   g_queue_pair[4].u_queue_pair/pin_address[0]$_SDFF_PP0_/D: 1.50 -> 37.94 ps by g_queue_pair[4].u_queue_pair/_1513_
   3 cells swapped to SLVT

The final stage, which extracts the saved database again, read setup +2.56 ps and hold +9.50 ps. OpenSTA's
worst-slack summary went stale after the swaps in the stage's own session (-1479 ps, with no path below -100 ps
in ``report_checks``), so that stage reports path ends alone.

The sign-off run of this database failed DRC and LVS, and was stopped after 31 minutes, with setup, hold, corners
and IR drop passed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 803 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554
           3.357 um, on M2 at 200.634 17.775 um, ...
   FAIL  drc          2 of 9 items passed, 1423 s
           fail rule/V1.M2.EN.2: 28345 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
           fail rule/M3.S.6: 2925 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  slack        36 of 36 items passed, 1812 s

The swap stage had saved the database of the session in which it extracted parasitics, and extraction drops the
router's patches, as the final stage's own comment says. The DEF of the ECO stage's database routes a stacked V1
and V2 with an M2 patch that gives the V1 its end-cap, and the swap stage's database lost it:

.. code-block:: text

   5_eco.odb       + ROUTED M3 ( 185589 37917 ) ( * 38385 )
                   NEW M2 ( 185589 37917 ) VIA23
                   NEW M1 ( 185589 38385 ) VIA12
                   NEW M2 ( 185589 38385 ) VIA23
                   NEW M2 ( 185589 38385 ) RECT ( -23 -9 0 9 )  ;
   5_eco_swap.odb  + ROUTED M1 ( 185589 38385 ) VIA12 VIA23 ( * 37917 ) VIA23 ;

The stage now chooses the swaps in one session and writes them to eco_swaps.txt, and ``flow/eco_apply.tcl``
makes them on the ECO stage's database in a second session that reads no libraries and extracts nothing.

Sign-off
--------

Run W3 is ``make signoff SIGNOFF_RECORD=--record`` with the corrected stage (the flow of a46b3fa), from the ECO
stage's database of the first try, on 12 threads. The swap stage chose the same three cells, and the final stage
read the same setup and hold. The DEF carries the router's patches again (192,432 RECT patches, and no stacked V1
and V2 without one):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1528 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 40284 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 6548 s
   SIGNOFF PASS snowdon_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass port_skew/func/SS/clk 0.045188 ns (at most 0.05555), g_ingress[8].u_ingress/capture_full$_SDFF_PP0_/CLK
        at 0.6678, mean 0.6226; 0 of 1768 port registers over
   pass slew/func/TT 49.407 ps (at most 60), g_residue_store[3].u_residue_store/read_data[26]$_DFF_P_/CLK

=============================== ==================== ====================
figure                          run S (cf5f315)      run W
=============================== ==================== ====================
verdict                         PASS, 28 checks      PASS, 28 checks
setup WNS at SS                 +6.9 ps              +2.6 ps
hold WNS at FF                  +3.8 ps              +9.5 ps
hold WNS at SS, TT              not recorded         +18.5 ps, +17.9 ps
port skew at SS, TT, FF         45.2, 30.2, 28.8 ps  45.2, 29.9, 28.2 ps
clock slew at TT                49.2 ps              49.4 ps
IR drop VDD, VSS                1.20%, 1.33%         1.20%, 1.33%
placed cells                    110,560              113,067
cell area                       14,739.9 um2         14,922.7 um2
utilization after routing       58.37%               58.87%
SLVT share                      19.78%               19.35%
power ratios idle, partial      9.5%, 54.1%          9.4%, 54.1%
full-load standard cells        10.84 mW             10.88 mW
=============================== ==================== ====================

The own checks passed as in run S, except the partial-load power ratio, which fails as before. The hold margin
costs 2,507 cells and 183 um2 of cell area, and leaves 4.3 ps less setup margin than run S.

``signoff run --only drc --seed N`` for N = 2 to 5 on run W's GDS passed in every draw, each on 84 windows, so
five draws in all passed on this layout. Which windows the draws share was not counted. The seventeen draws of
r11_review_draws were made on run S's GDS, which run W replaces.

The hand-off step wrote the three Liberty models in sessions of their own, and read final.spef without a warning.
The clock-to-output arc of ``grant_valid[0]`` at its smallest load reads 802.4, 588.6 and 466.6 ps in the slow,
typical and fast models, so the fast model carries its own corner's delays.

Not done: the flat timing at the top that motivates the margin was not run, since the top is not part of this
project. Run W did not start from an empty build folder: it reused run U's global-route database, whose stage
inputs equal those of a46b3fa.
