Bench, coverage and mutants
===========================

The bench (tb/snowdon_mcs_tb.sv, 12 runs) and the model cases (tests/cases, 15 cases) run under ``signoff run
signoff/snowdon_mcs.toml --only lock,design,bench``. All 12 runs pass at K = 3 (commit ed114ea) in 9.5 s of
simulation together:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_workload_start_ns=329 bench_workload_end_ns=3662 bench_slot_cycles=12 bench_first_grant_cycles=25

Bring-up findings
-----------------

- The slot timer asserted its one-hot phase before the first reset; the assertion was removed.
- Gate enables were forced from the early reset, one cycle before the reset reached the flops, so the crossbar
  select registers loaded a value outside phase 8 just before they cleared (``xbar_sel changed in phase 8``). The
  force now starts with the core reset itself.
- The interface gave the wrong edges for the outputs entering reset and for the first register access after a
  core reset; it now states both, and reset_core checks them.

Mutants
-------

The first draw caught 22 of 30 mutants over all modules and passed the control draw. Each survivor got a test
where one could see it:

======================================================= =====================================================
survivor                                                test added
======================================================= =====================================================
record readout valid forced in the head stage           every case ends with all 16 x K head records checked
                                                        against the model
residue initialisation data, register-side gate force   all records read after reset; the registers and random
                                                        runs start from random flop states
                                                        (+verilator+rand+reset+2)
final compare of outputs 5 and 8                        heavy_contention, aged_contention and weight_spread
                                                        cases; a model observer found the load that exercises
                                                        the output 5 term
register-side gate force on an idle reset               reset_reg resets an idle register side after a CONFIG
                                                        write
======================================================= =====================================================

The last draw (commit ed114ea) catches 26 of 30 and passes the control draw, so ``mutants`` passes. Four
survivors of the main draw and one of the control draw remain. Each changes logic whose value no port can show, so
no bench run can catch it, but none is proved equivalent:

- the clock-gate force of head stage 5's nomination registers: they reload in phase 1 of slot 0 before the
  matcher reads them;
- a data bit of the residue store's write data when no write is selected: the write enable stays low;
- a bit of the head stage's readout when no class is selected: nothing uses the readout then;
- the reset of the direct-load class register: it is written whenever its flag is set;
- (control) the direct-load flag stuck at 1: it repeats a record write of unchanged data, which only costs power.

Coverage
--------

``signoff run --only coverage`` passes (lines and branches above 90%).

Review draws
------------

``signoff run --only lock,design,bench,mutants --seed N`` drew three more sets of mutants (seeds 2, 3 and 4) on the
bench of 20dfc7b. All three passed their bars but left 13 survivors, which we answered with better tests where a
port can show the change. The bench of 7449d06 adds these checks to the existing runs:

=============================================== ================================================= =========
survivor                                        check added                                       run
=============================================== ================================================= =========
grant port registers of one input lose reset    every bit of the grant outputs and ``xbar_sel``   every run
                                                is 0 in a core reset, and the grant fields hold
                                                0 until the first grant
READ_IN_RESET cleared by a write without        a STATUS write held on the idle bus with          reset_core
``reg_req``                                     ``reg_req`` low leaves STATUS at 3
record class of a direct load                   class 0 of every input granted in the slot of     registers
                                                a direct load of another class, then all records
                                                read
``config_send`` set by a register reset         CONFIG 0x03 stays in the core through a register  reset_reg
                                                reset alone, shown by a weight contest
request word reloaded behind a CONFIG write     a read starts in the cycle after the write's      registers
                                                acknowledge, then a weight contest
slot count bit 13                               SLOT and a head's time stamp read after slot      registers
                                                8192
=============================================== ================================================= =========

Each check was seen to fail on its mutant. The slot count check costs most: ``registers`` now runs 110 us of
simulated time, and the twelve runs take 15.3 s of simulation together (12.1 s before).

=========== ============== ============== ============== ==============
draw        main before    main after     control before control after
=========== ============== ============== ============== ==============
seed 1      26 of 30       26 of 30       20 of 20       20 of 20
seed 2      28 of 30       30 of 30       19 of 20       19 of 20
seed 3      29 of 30       30 of 30       14 of 20       17 of 20
seed 4      29 of 30       29 of 30       18 of 20       18 of 20
=========== ============== ============== ============== ==============

Seven survivors of the review draws remain. None is proved equivalent, but none changes a value at a port:

- seed 2, the core reset term of the register port's access start: a start at the edge where the core's reset
  level rises moves the acknowledge toggle at that edge, and both pass equal synchronizers, so the register side
  still answers with a read in reset;
- seed 3, the residue store's write gate held on by an inverted term: the write pin registers stay loaded and
  rewrite the same record, which costs power only;
- seed 3, the register side's extra forced edge after its reset removed: on an idle port the flops that edge
  reaches already hold their reset values, and the request word is read only while the toggles differ;
- seed 3, the drop-counter gate of one input held open: with no counted drop the counters reload their own value;
- seed 4, one queue pair's SRAM enable set during reset: it adds reads of address 0 whose data nothing captures;
- seed 4, a head stage's record request set by reset: the empty-record initialisation owns the write pins in that
  cycle, so the request is dropped and clears;
- seed 4, one grant port gate held open: the port registers load only with a grant and otherwise hold.

The four survivors of the main draw were read again with the new checks in place, and stand as listed above.

Draw after the release 1.2 repairs
----------------------------------

The repaired head stage and ingress change the netlist, so the main draw changed too. On the first bench with the
new tests it caught 24 of 30, under the bar. Two survivors were new and each got a model case:

======================================================= =====================================================
survivor                                                case added
======================================================= =====================================================
order bit of input 7's class 1 and class 0 heads stuck  capped_order: on every input, heads of every class
at 0, so class 0 wins every tie                         queued one slot apart reach the cap together under
                                                        backpressure and must be served in queue order, in
                                                        rising and falling class order
equal term of output 5's final key compare stuck at 1   split_keys: older and younger heads whose keys differ
                                                        in opposite directions in the upper and lower bits
                                                        meet at every level of the compare tree
======================================================= =====================================================

The draw then catches 26 of 30 and the control draw 20 of 20, so ``mutants`` passes. The four survivors left are
those of the earlier draw listed above, each on logic whose value no port shows.
