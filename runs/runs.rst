Runs
====

One row per run that decided something. Slack in ns at the SS corner with 5% OCV, 10% on the SRAM views and 35 ps
setup uncertainty; hold at FF. Cells are placed standard cells without taps; area is standard-cell area with taps.
"n/a" marks what the stage does not measure yet.

===== ============ ============================ ======== ========= ========= ======== ===== ======= ========== ==========================
run   commit       stage reached                WNS      TNS       hold WNS  overflow DRC   cells   area um2   record
===== ============ ============================ ======== ========= ========= ======== ===== ======= ========== ==========================
A     (first RTL)  placement, K = 4             -0.068   -48.4     n/a       n/a      n/a   119,490 n/a        r02_placement
B     2bb72e6      placement, K = 3, no Vt      -0.005   -0.0085   n/a       n/a      n/a   94,233  n/a        r02_placement
                   recovery
C     2bb72e6      placement, K = 3             +0.00007 0.0       n/a       n/a      n/a   94,300  13,136.1   r02_placement
D     2bb72e6      clock tree, stock tree,      -0.312   n/a       n/a       n/a      n/a   n/a     n/a        r03_clock_tree
                   stopped in setup repair
E     2bb72e6      clock tree, balanced gates,  +0.0008  0.0       n/a       n/a      n/a   n/a     n/a        r03_clock_tree
                   stopped in hold repair
F     2bb72e6      clock tree, early SRAM       -0.0008  -0.0018   -0.098    n/a      n/a   n/a     n/a        r03_clock_tree
                   clocks, setup repair only
G     2bb72e6      global route, scan controls  -0.391   -472.5    -0.110    0        n/a   n/a     n/a        r05_global_route
                   at 1.1 ns, stopped
H     2bb72e6      global route, stopped in     +0.003   0.0       -0.110    0        n/a   n/a     n/a        r05_global_route
                   scan hold buffers
I     2bb72e6      global route, failed after   n/a      n/a       n/a       0        n/a   n/a     n/a        r05_global_route
                   7,592 hold buffers
J     ad274cd to   routed, no ECO; sign-off     -0.027   -0.646    -0.057    0        0     110,292 14,836.1   r06_first_full_pass
      5d8d3c9      fails slack, clocks, ir,
                   record
K     ad274cd to   ECO, GDS, sign-off; fails    -0.006   -0.140    -0.002    0        0     112,365 14,987.6   r06_first_full_pass
      5d8d3c9      slack, clocks, ir
L     50fc131      synthesis and floorplan of   n/a      n/a       n/a       n/a      n/a   94,803  12,573.1   r08_rtl_freeze
                   the frozen RTL
M     e666e31      frozen RTL, global route;    -0.00046 -0.00063  -0.041    0        n/a   92,610  12,945.0   r08_rtl_freeze
                   placement cells and area
N     cc9dcae      make signoff from a clean    +0.0016  0.0       +0.003    0        0     110,995 14,770.5   r09_clean_run_and_port_clocks
                   checkout; fails clocks, ir
                   (stale feed points), slack
                   (stale pending rows)
O     cc9dcae      power and IR only, on run    n/a      n/a       n/a       n/a      n/a   n/a     n/a        r09_clean_run_and_port_clocks
                   K's layout
P     (not         port balancing on run K's    -0.097   -5.56     -0.068    n/a      n/a   n/a     n/a        r09_clean_run_and_port_clocks
      committed)   routed tree; ECO stopped
Q     8f8a338      clock tree with port         -0.00006 -0.0001   -0.089    n/a      n/a   n/a     n/a        r09_clean_run_and_port_clocks
                   balancing, run M's
                   placement
R     647f84d      make signoff from a clean    +0.0069  0.0       +0.004    0        0     110,560 14,739.9   r09_clean_run_and_port_clocks
                   checkout, uninterrupted;
                   fails only on the stale
                   port-skew pending row
S     cf5f315      make signoff from a clean    +0.0069  0.0       +0.004    0        0     110,560 14,739.9   r10_clean_run_signoff_pass
                   checkout with hand-off
                   views; SIGNOFF PASS, own
                   power-ratio check fails
T     0afa5b2      sign-off of run S's layout   +0.0069  0.0       +0.004    0        0     110,560 14,739.9   r11_review_draws
                   with the larger bench;
                   SIGNOFF PASS, own
                   power-ratio check fails
U     e1d81d7      global route of run S's      +0.00018 0.0       -0.042    0        n/a   92,610  12,945.0   r12_clock_power_attempt
                   placement again, 7 threads;
                   power by part, 54.0%
V     (not         attempt C: BUFx2 delay       -0.0027  -0.0047   -0.080    0        n/a   n/a     n/a        r12_clock_power_attempt
      committed)   elements in the clock tree,
                   global route; 52.9%
W1    (not         ECO hold margin 16 ps on run -0.00059 -0.00059  +0.0095   0        n/a   113,067 14,922.7   r13_hold_margin
      committed)   U's global route; final
                   stage misses setup
W2    (not         SLVT swaps saved from the    +0.00256 0.0       +0.0095   0        fail  113,067 14,922.7   r13_hold_margin
      committed)   extracted session; sign-off
                   stopped: DRC, LVS (patches
                   lost)
W     a46b3fa      make signoff from run U's    +0.00256 0.0       +0.0095   0        0     113,067 14,922.7   r13_hold_margin
                   global route, ECO hold
                   margin 16 ps, SLVT swaps;
                   SIGNOFF PASS, own
                   power-ratio check fails
X     566c37b      make signoff from a clean    +0.00256 0.0       +0.0095   0        0     113,067 14,922.7   r14_clean_run_x
                   checkout, 12 threads; run
                   W's layout; SIGNOFF PASS,
                   own power-ratio check fails
Y     2d8ccb3      floorplan stage with the     n/a      n/a       n/a       n/a      n/a   n/a     12,573.1   r15_closure
                   frozen outline on run X's
                   netlist; run X's database
Z     60fc874      release 1.0: make signoff    +0.00256 0.0       +0.0095   0        0     113,067 14,922.7   r16_release_1_0
                   from a clean checkout, 12
                   threads, 2 h 57 min; SIGNOFF
                   PASS with lock and record
                   compared; run X's figures
AA    6feb2f0      run Z's stage inputs again,  +0.00256 0.0       +0.0095   0        n/a   n/a     n/a        r17_power_recovery
                   12 threads, to GDS: run Z's
                   figures and swaps; power by
                   part at global route and
                   routed (before)
AB    (not         BUFx2 delay buffers before   -0.044   n/a       n/a       0        n/a   n/a     n/a        r17_power_recovery
      committed)   balancing, chains below
                   gates; global route repair
                   stuck at -44 ps, stopped
AC    (not         clock tree step only: BUFx2  n/a      n/a       n/a       n/a      n/a   n/a     n/a        r17_power_recovery
      committed)   on the final tree, chains
                   corrected by their foot
                   pins, then by the registers
                   below them
AD    80281db      BUFx2 delay elements on the  -0.00249 -0.0051   -0.0693   0        n/a   n/a     n/a        r17_power_recovery
                   final tree, 28 chains below
                   their gates; global route,
                   8 threads; 8.50 mW, 52.6%
AE    645b0b8,     record run on run AA's       -0.00659 -0.0066   +0.0052   0        0     113,914 14,939.4   r17_power_recovery
      a8864e4      build, 12 threads; ECO
                   reroute fixed once; SIGNOFF
                   FAIL on one port path;
                   9.15 mW, 51.1%, idle 6.7%
AF    ec69ce7      ECO hold aim 20 ps, port     -0.00391 -0.0039   +0.0094   0        0     117,955 15,234.0   r17_power_recovery
                   paths kept in the threshold
                   stage, from run AE's route;
                   SIGNOFF FAIL on one port
                   path; 9.19 mW, 51.2%
AG    7857d91      ECO stages timed as sign-off +0.00378 0.0       +0.0092   0        0     n/a     n/a        r17_power_recovery
                   does, from run AE's route,
                   12 threads; sign-off slack
                   check passed (36 items),
                   stopped: hold 0.3 ps short
AH    5312292      record run on run AG's       +0.00378 0.0       +0.0121   0        0     117,260 15,183.3   r17_power_recovery
                   build, threshold stage with
                   hold-margin pass; wrote
                   runs/signoff.csv; verdict
                   lost with the machine
AI    bacc07c      release 1.1: make signoff    +0.00378 0.0       +0.0121   0        0     117,260 15,183.3   r18_release_1_1
                   from a clean checkout, 12
                   threads, 3 h 8 min; SIGNOFF
                   PASS with lock and record
                   compared; 9.18 mW, 51.2%
AJ    8c0c255      repaired RTL, make signoff   -0.0125  -46.4     n/a       n/a      n/a   n/a     n/a        r19_release_1_2
                   from a clean checkout;
                   stopped at global route
                   (GRT-0228) while repair
                   chased scan_en into the
                   clk_reg chain
AK    752475c      make signoff --record from   +0.00650 0.0       +0.0123   0        0     121,133 15,617.5   r19_release_1_2
                   AJ's clock tree, 12
                   threads; SIGNOFF FAIL on
                   two crossing entries only;
                   9.34 mW, 51.1%
AL    1a9dc89      signoff run on AK's layout   n/a      n/a       n/a       n/a      n/a   n/a     n/a        r19_release_1_2
                   with the crossing entries
                   by mode; lost with the
                   machine, no verdict
AM    27aef85      release 1.2: make signoff    +0.00650 0.0       +0.0123   0        0     121,133 15,617.5   r19_release_1_2
                   --record from a clean
                   checkout, 12 threads;
                   layout equal to AK's in
                   every recorded figure;
                   SIGNOFF PASS (28 checks);
                   outline 53.45%, 51.1%
AN    2920d5a      order of loading (outline    +0.00536 0.0       +0.0128   0        0     117,868 15,243.0   r20_order_of_loading
                   attempt 1): flow to GDS
                   from a clean checkout, 12
                   threads; SIGNOFF FAIL on
                   electrical only (one tie
                   net's slew); outline
                   52.24%, 9.28 mW, 52.1%
AO    140af36      tie cells split: flow to     +0.00438 0.0       -0.00967  0        0     119,496 15,341.6   r21_release_1_3
                   GDS from a clean checkout,
                   12 threads; flow's final
                   hold -9.67 ps at FF on two
                   matcher flops; not sent to
                   sign-off
AP    900db09,     AO's stages to detailed      +0.00308 0.0       +0.0122   0        0     119,509 15,342.5   r21_release_1_3
      9c7bc26      route, then ECO to GDS and
                   make signoff --record, 12
                   threads; SIGNOFF FAIL on
                   electrical (13 clock-gate
                   pins' slew) and clocks
                   (port skew 62.5 ps);
                   outline 52.24%, 9.21 mW,
                   52.1%
AQ    d1bca1a      release 1.3: AO's stages to  +0.00261 0.0       +0.0141   0        0     118,325 15,263.6   r22_release_1_3
                   placement, then clock tree
                   to GDS and make signoff
                   --record, 12 threads;
                   SIGNOFF PASS (28 checks);
                   outline 52.24%, 9.53 mW,
                   53.3%
AR    a5d4f25,     release 1.4: synthesis to    +0.00630 0.0       +0.00977  0        0     120,575 15,404.9   r23_partial_load_clock_power
      70b76d1      placement with d1bca1a's
                   inputs, lighter clock tree,
                   fresh global routes, make
                   signoff --record, 12
                   threads; SIGNOFF PASS (28
                   checks); outline 52.24%,
                   8.91 mW, 50.7%; clock slew
                   59.3 ps at TT
===== ============ ============================ ======== ========= ========= ======== ===== ======= ========== ==========================
