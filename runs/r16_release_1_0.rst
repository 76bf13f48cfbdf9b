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
record check compared the run's figures with runs/signoff.csv. It started at 14:13:57 UTC and reached GDS at
16:02:45.

Stage times: synthesis 7.1 minutes; floorplan, grid and scan swap 1.2; global placement 4.9; stitching and
placement 6.8; clock tree 7.1; global route 9.3; detailed route 24.8; the ECO stage with its second detailed route
36.9; the swap stage 6.7; the final stage and GDS 4.1: 1 hour 49 minutes to GDS. Run X took 4 hours 16 minutes to
GDS on the same thread count while the machine also ran DRC draws and a CI run; the stage logs of run Z show no
difference in what was done (see the comparison below).

RESULT_PLACEHOLDER
