Run T: review draws and sign-off with the larger bench
======================================================

Run S passed every check of the signoff command, but two of its checks sample: the DRC deck runs on 84 of the
die's 416 windows, and the mutant draws are 30 and 20 mutants of one seed. We drew more of both on run S's
layout with ``--seed``, answered the new mutant survivors with better bench checks, and then ran the whole
sign-off again on the same layout with the larger bench (run T).

DRC windows
-----------

``signoff run --only drc --seed N`` for N = 2 to 17 on run S's GDS passed in every draw, each on 84 windows.
Counted from the extents of the window files, the default draw and these sixteen cover 321 of the 416 windows.
The remaining 95 windows were not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1521 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 40762 markers lie in 16 rules that stock blocks break too, and are not judged

Mutants
-------

Seeds 2, 3 and 4 passed their bars on the bench of 20dfc7b but left 13 survivors. Six of them changed values at
the ports that the bench did not check, and the bench of 7449d06 now catches them (runs/function_bench_mutants.rst
lists the checks). The other seven change no value at any port, for example a clock-gate enable held on, which
only costs power. One case needed the interface: after a core reset that finds the root clock stopped, the grant
pointer, served bitmap and last bit keep the last grant one edge longer than ``grant_valid``, and the interface
now gives both edges.

========= =========================== ===========================
draw      bench of 20dfc7b            bench of 7449d06
========= =========================== ===========================
seed 1    26 of 30, 20 of 20          26 of 30, 20 of 20
seed 2    28 of 30, 19 of 20          30 of 30, 19 of 20
seed 3    29 of 30, 14 of 20          30 of 30, 17 of 20
seed 4    29 of 30, 18 of 20          29 of 30, 18 of 20
========= =========================== ===========================

The twelve bench runs take 15.3 s of simulation together, against 12.1 s before, mostly for the wait past slot
8192 in ``registers``. ``make other-k`` passes with the new bench at K = 4, 5 and 6 (0afa5b2).

Sign-off of run S's layout at 0afa5b2
-------------------------------------

No input of any flow stage changed after cf5f315 (every stage's input sums equal those of run S), so ``make
signoff`` in run S's checkout, moved to 0afa5b2, rebuilt nothing and ran the signoff command, the own checks and
the hand-off views on run S's database. This is run T, on 12 threads.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  routing      5 of 5 items passed, 4265 s
   SIGNOFF PASS snowdon_mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL power_ratios: idle 9.5% (limit 15%), partial 54.1% (limit 40%) of full-load standard-cell power 10.84 mW
   own checks: 1 of 8 failed

Every figure of runs/signoff.csv was measured again within its bar, so the record check passed as well (it was
not applicable in run S, which wrote the file). Coverage stays at 100% of lines and 99.5% of branches. Gate-level
simulation of both netlists took 810 s, against 576 s in run S, because ``registers`` now simulates about six
times longer.

The design is still not signed off, for the same reason as after run S: the own check of the partial-load power
ratio fails (runs/r07_power_study.rst).
