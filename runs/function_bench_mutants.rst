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

Core writes outside CONFIG
--------------------------

A one-line fault in the register port passed every CI test at 4d08bda. In ``mcs_regs`` the load condition of the
core's CONFIG copy was changed from ``core_start & request_config & request_we`` to ``core_start & request_config |
request_we``, so that every core write (DROPS, SLOT or HEAD as well as CONFIG) loads its write data into the
CONFIG that the weight units use. The register side keeps its own CONFIG, so a read of CONFIG still returns the
value written, and only the grants can show the change. The ``registers`` run of the main bench writes DROPS with
data 0x12345678 and 0xFFFFFFFF, but it writes CONFIG again before its next weight contest, so the wrong CONFIG
was never used in a contest. The main bench is locked, so the test went into a second bench of the same top,
tb/snowdon_mcs_regs_tb.sv (``[[extra_bench]]``, one run, ``test=core_writes``), written from the interface and
the specification without the RTL's unit files.

Each step of the run ends in a weight contest: under full backpressure input 2 receives a fanout-1 descriptor
and input 3, about five slots later, a fanout-16 one. Output 0 is then opened alone, and the first grant of
output 0 shows which weights the core used. CONFIG 0x12 gives the younger, wider head the win for age gaps up to 7
slots, CONFIG 0x03 the older head from 2 slots on; the bench measures the gap (63 cycles) and computes both
winners from the specification's weight formula. Every grant is also checked for phase 9, pointer, residue,
backpressure and ``grant_last``.

===== ================================================== ============== ================= ==============
step  register writes before the contest                 expected       RTL               faulty copy
===== ================================================== ============== ================= ==============
1     none (reset CONFIG 0x12)                           younger        younger           younger
2     DROPS 2 with 0x03                                  younger        younger           older (fail)
3     SLOT with 0x03                                     younger        younger           older (fail)
4     HEAD word 0 with 0x03                              younger        younger           older (fail)
5     CONFIG 0x03                                        older          older             older
6     DROPS 2, SLOT and HEAD with 0x12                   older          older             younger (fail)
7     CONFIG 0x12                                        younger        younger           younger
===== ================================================== ============== ================= ==============

The run simulates 2 us. On a copy of the project with the fault, ``signoff run --only design,bench`` still passes
(16 of 16 items, the main bench's 12 runs), while coverage and mutants both fail on the new run:

.. code-block:: text

   error run: run test=core_writes of snowdon_mcs_regs_tb does not pass: BENCH FAIL: 4 problems in test
   core_writes, after: FAIL core_writes at 424.402 ns: step 2, DROPS 2 written with 0x03: input 2 (older) won
   output 0, expected input 3 (younger)

In these runs the sign-off command ran the extra bench in its coverage and mutants checks only, and its help
states that an extra bench does not count at a release, where only the locked bench binds. The bench check
therefore passes on this fault, and a ``--release`` run was not tried on the faulty copy. CI runs coverage and
mutants, so it fails on the fault. The run passes at K = 4, 5 and 6 as well, in direct Verilator runs on
copies with NUM_CLASSES changed; ``make other-k`` runs only the bench check and so leaves it out. It has not been
run on a netlist. The interface's table of requests that meet gives the outcome: a write to
DROPS, SLOT or HEAD leaves the core's CONFIG as it was.
