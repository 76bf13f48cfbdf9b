Design review
=============

The plan was reviewed against the requirements before design work, by reviewers with no part in the plan, each
working concrete cases through it. A second reading of the plan and the requirements added R-14 to R-17. R-18 to
R-20 are faults of release 1.1, repaired in release 1.2 and laid out in release 1.3. Each row
gives the failing case, its severity, the fix now in the specification, and the bench run or flow run that covers
it. Bench runs are named by their plusargs (``test=NAME``) and model cases by their file in tests/cases. The
status column says what the latest recorded run showed; runs/ has the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 28 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R-1
     - Inputs 2k and 2k+1 share a descriptor SRAM and both release a head every slot. With one-cycle reads and
       the release decided in phase 8, only one refill lands by the end of phase 11, so one input runs at
       37.5 M cells/s.
     - high
     - The refill address is preloaded from the nominee's class, phase 8 decides only the enable, and the pair's
       reads are sampled at the ends of phases 9 and 10. Accept writes use the ends of phases 11 and 0.
     - case fanout1_saturated; test=workload (slot_cycles)
     - passes (runs S and T)
   * - R-2
     - A head is released before an accepted arrival of its class has been written, so the arrival is stranded
       or a stale entry is read and granted twice.
     - high
     - The path is chosen in the load window after the release. An empty head always has an empty region, a
       direct load needs an empty head, and every write is sampled before the next release.
     - case arrival_vs_release; test=arrival; scoreboard in every run
     - passes (runs S and T)
   * - R-3
     - Four inputs of one residue SRAM granted in one slot need four writes on one write port in phase 9.
     - medium
     - Write-back of input 4g+n in its own phases of the next slot, from the head registers; empty records written
       after reset before ``desc_ready`` rises; read-during-write outcome stated.
     - test=registers; case two_records_one_slot
     - passes (runs S and T)
   * - R-4
     - Ages computed from a sender's time stamp invert when the sender's clock runs ahead of the block's.
     - medium
     - The time stamp is replaced by the block's slot count when the descriptor enters its queue.
     - case arbitrary_stamps
     - passes (runs S and T)
   * - R-5
     - An old head that wants only a backpressured output is nominated every slot and blocks a heavier head of
       the same input with free destinations.
     - medium
     - The first nomination only considers heads with a destination that is not backpressured.
     - case long_backpressure; test=errors
     - passes (runs S and T)
   * - R-6
     - With the root gate closed and ``desc_ready`` left at 1, a descriptor is accepted at an edge the capture
       register never sees.
     - high
     - Ungated ready flops; ready rises one edge after the gated clocks start and falls with the gate enable.
     - test=latency (first_grant_cycles); scoreboard in every run
     - passes, 25 cycles (runs S and T)
   * - R-7
     - A descriptor with an empty bitmap becomes a head that requests nothing, ages to the top of its input and
       blocks it for good.
     - high
     - Empty bitmaps are dropped and counted like parity errors; an assertion holds that no valid head has an
       empty residue.
     - case bad_descriptors; test=errors
     - passes (runs S and T)
   * - R-8
     - A synchronous reset cannot reach flops behind closed gates, so outputs stay unknown after reset and a
       core reset while asleep leaves ``desc_ready`` at 1.
     - high
     - Every gate enable is forced on during its domain's reset and one cycle after.
     - four-state Icarus reset run starting asleep; test=reset_core
     - test=reset_core and both four-state runs pass (runs S and T)
   * - R-9
     - A register reset alone clears the request toggle while the core's copy is 1, so the core loads a default
       configuration; a core reset alone replays the last access.
     - high
     - Each side sees the other's reset as a synchronized level and the handshake is cleared on both sides (see
       R-16); the register side answers core addresses during a core reset.
     - test=reset_core; test=reset_reg
     - passes (runs S and T)
   * - R-10
     - For K = 3, 5 or 6 the address {input, class, index} needs 9 bits and aliases another input's entries.
     - medium
     - Address = 128 * input + class * D + index with D = floor(128 / K).
     - test=errors; case full_region; make other-k runs the bench and cases at K = 4, 5 and 6
     - passes at K = 3 (test=errors fills every region of every input) and at K = 4, 5 and 6 (make other-k on
       0afa5b2)
   * - R-11
     - The named structures count 55,000 to 60,000 cells at K = 4, against about 50,000.
     - high
     - K is set after the first synthesis to the value nearest 50,000 placed cells, and the core is sized from
       the measured area.
     - first synthesis record in runs/
     - done: K = 3, 97,451 cells; about twice the plan after layout (signoff/pending)
   * - R-12
     - The SRAM row draws most of the power in the north of the die, and one checkerboard bump per 50 um there
       gives about 4.6% drop.
     - high
     - Sparse M7 straps, M8 and M9 densest over the SRAM row, a bump row along the SRAM row, and a per-region IR
       estimate before placement.
     - signoff ir with the bumps as power sources
     - passes in runs R, S and AR and on run N's layout; run AR: 1.20% on VDD and 1.20% on VSS against 2.4%
       (estimate, SRAMs at the specification's 24.8 mW); runs J and K had counted the SRAM views' own power on top and read
       4.17% and 4.37%
   * - R-13
     - The kit's SRAM models OR new data into the old word, and the register-file model's pins differ from its
       LEF and Liberty.
     - medium
     - Own models of both macros with the Liberty pin names and plain writes.
     - every bench run reuses descriptor entries; gate-level simulation of the final netlist
     - bench and gate-level simulation of the synthesized and final netlists pass (runs S and T)
   * - R-14
     - Head A is released while an arrival of its class is being written to an empty region: no refill (nothing
       written yet) and no direct load (a write pending), so the arrival is stranded.
     - high
     - The hold register keeps an arrival until the load window, where it is loaded directly or written; writes
       are sampled by the end of phase 0, eight cycles before the next release decision. The case cannot arise.
     - case arrival_vs_release; test=arrival
     - passes (runs S and T)
   * - R-15
     - Reset assertion reaches the synchronous-reset flops at any point of the cycle, so a grant can appear with a
       cleared pointer, and a gate enable can change at a clock edge.
     - high
     - Both reset edges pass through a two-flop synchronizer as data; ``desc_ready`` clears one cycle before the
       rest; minimum reset width three cycles.
     - test=reset_core; four-state Icarus run
     - test=reset_core and both four-state runs pass (runs S and T)
   * - R-16
     - With both resets asserted the two handshake toggles follow each other's synchronized copies and circulate
       their power-up values, so an access nobody asked for can run at release.
     - high
     - Both toggles and their synchronizer stages are cleared while either reset is seen; the core reset level is
       stretched so the register side always sees it; no access starts before both sides are out of reset.
     - test=reset_reg; test=reset_core; four-state Icarus run
     - reset runs and both four-state runs pass (runs S and T)
   * - R-17
     - A grant to one class head and a direct load of another class in one slot change two records of one input,
       but only one write-back per input is scheduled.
     - medium
     - Two write-back phases per input (n + 1 and n + 5); a record is at most 12 cycles behind its head.
     - case two_records_one_slot
     - passes (runs S and T)
   * - R-18
     - Fifteen inputs send broadcasts until their heads reach age 255 and weight 1023. A fanout-1 head on the
       sixteenth input stops at 1022 and loses its output in every slot, and a class-1 head at 255 + 8 + 2 never
       outweighs a full class-2 region at 42 << 3 under CONFIG 0x0c. The age saturates and the weight stops
       growing, so a head can wait for as long as the load lasts.
     - high
     - A head at age 255 takes the cap of 1023, equal weights inside an input go to the head loaded first, and the
       specification states the waiting bound.
     - test=arrival+waiting_inputs; test=idle+waiting_classes; cases class_ties, capped_order and load_order
     - the tests pass on the RTL; release 1.3 layout run AQ and release 1.4 layout run AR (order of loading),
       SIGNOFF PASS
   * - R-19
     - A bad descriptor taken while a good one waits in the hold register for a full region stays in the capture
       register with ``desc_ready`` low until the load window, and its drop is counted late.
     - medium
     - A drop leaves the capture register in the next cycle, and only a move waits for the hold register.
     - test=errors+drop_while_held
     - passes (runs AQ and AR)
   * - R-20
     - Mode shift holds ``scan_en`` by case analysis, so no sign-off mode times it into the 11,500 SE pins, while
       the flow relaxes it on a reason that no check stood behind.
     - medium
     - Mode shift leaves ``scan_en`` free with the tester's 3 ns input delay on ``clk``, whose chains hold all but
       66 flops, and the flow's bound of six core cycles lies inside it. The tester changes ``scan_en`` only while
       ``clk_reg`` stands, so chain 31's SE pins are held at 1 in that mode.
     - sign-off timing in mode shift; CI step scan_enable on the stitched database
     - passes (run AR: +5.10 ns setup at SS; the mode's worst hold +9.8 ps at FF)
