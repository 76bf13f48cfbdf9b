RTL freeze
==========

The RTL is frozen at 50fc131. Its last change came from run J's power report (idle 16.8% and partial 59.0% of
full-load standard-cell power at placement, against 15% and 40%; runs/r07_power_study.rst) and took the
sleeping head stages, the matcher's candidate registers and the idle partner of each queue pair off the clock
and data activity that they did not need. Any later RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

The frozen RTL passes ``signoff run --only lock,design,bench,mutants,coverage`` (slot 12 cycles, first grant 25
cycles, lines 100%, branches 99.54%, mutants 26 of 30 and 19 of 20 in control logic) and both four-state reset
runs.

Size and outline
----------------

Synthesis and floorplan of the frozen RTL (run L, ``make -f flow/flow.mk floorplan``, 4 threads):

=============================================== ===================================
item                                            value
=============================================== ===================================
cells after synthesis                           94,803 (86,250 without buffers)
flops                                           11,593
standard-cell area after synthesis              11,728.5 um2
standard-cell area of the scan netlist          12,573.1 um2
macro area (12 SRAMs)                           6,554.2 um2
die                                             311.850 x 124.740 um (2.5:1)
core                                            305.478 x 120.420 um = 36,785.7 um2
starting utilization                            52.00%
=============================================== ===================================

The outline is the one that the 52% starting utilization gives for this RTL. Runs J and K used the trial RTL
(0b4847a) and its slightly larger outline, 313.200 x 125.280 um.

Run M took the frozen RTL on through placement, the clock tree and global route (e666e31, 8 threads). The AND
gates in front of each head stage cost no setup margin:

================ ========= ========= ========= =============================================
stage            setup WNS setup TNS hold WNS  notes
================ ========= ========= ========= =============================================
placement        +0.25 ps  0         n/a       92,610 cells, 21.5% SLVT, 12,945.0 um2 with taps
clock tree       -3.41 ps  -4.38 ps  -89.2 ps
global route     -0.46 ps  -0.63 ps  -41.0 ps  0 overflow, 5,678 hold buffers
================ ========= ========= ========= =============================================

Detailed route, ECO, GDS and sign-off of the frozen RTL have not been completed.
