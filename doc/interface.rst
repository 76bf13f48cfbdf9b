Snowdon-MCS interface
=====================

This note gives what a user sees at the ports and registers of ``snowdon_mcs``, with enough timing to verify the
block from outside. The scheduling rules themselves (classes, weights, keys, load window) are in the specification.
All times are in cycles of the clock named; an edge is a rising edge.

Ports
-----

Port p of a bus is bits [p*W +: W].

================= ===== ======== ========= =======================================================================
port              dir   width    clock     meaning
================= ===== ======== ========= =======================================================================
clk               in    1                  core clock, 900 MHz
clk_reg           in    1                  register clock, 250 MHz, asynchronous to clk
rst_n             in    1        async     core reset, active low, at least 3 clk cycles
rst_reg_n         in    1        async     register reset, active low, at least 3 clk_reg cycles
desc_valid        in    16       clk       descriptor valid, one bit per input
desc_data         in    1024     clk       descriptor, 64 bits per input
desc_ready        out   16       clk       descriptor ready, from a flop
grant_valid       out   16       clk       grant of this slot, 1 for exactly one cycle (phase 9)
grant_last        out   16       clk       residue empty after this grant
grant_ptr         out   256      clk       buffer pointer, 16 bits per input
grant_served      out   256      clk       outputs served in this slot, 16 bits per input
xbar_sel          out   80       clk       {valid, input[3:0]} per output, held for 12 cycles
out_bp            in    16       clk       output backpressure, sampled in phase 11 for the next slot
reg_req           in    1        clk_reg   register request
reg_we            in    1        clk_reg   1 for a write
reg_addr          in    12       clk_reg   word address
reg_wdata         in    32       clk_reg   write data
reg_ack           out   1        clk_reg   access complete, one cycle
reg_rdata         out   32       clk_reg   read data, valid with reg_ack
scan_en           in    1                  scan shift enable, 0 in mode func
test_mode         in    1                  test mode, 0 in mode func
scan_in           in    32                 scan chain inputs
scan_out          out   32                 scan chain outputs
================= ===== ======== ========= =======================================================================

Descriptor handshake
--------------------

A descriptor transfers at an edge of ``clk`` where ``desc_valid[i]`` and ``desc_ready[i]`` are both 1. The sender
holds the descriptor until it transfers. ``desc_ready`` may be low for any number of cycles: while the block wakes
from sleep (two cycles), while a descriptor is being checked, while the hold register waits for a full region, in
core reset and during the record initialisation after it. An input accepts at most two descriptors ahead of its
queues (capture and hold registers), and in steady state one per slot.

A descriptor with a parity error (the XOR of its 64 bits is 1) or an empty destination bitmap is accepted and
dropped in the next cycle, whether or not the hold register is full, and its input's counter in DROPS increments
(saturating at 65,535). It is never granted.

Every accepted good descriptor is granted, possibly over several slots, until its destination bitmap is covered.
Once at its class's head, it waits at most the bound given in the specification (Weights and keys, waiting bound)
for slots in which its input has priority 15 and its residue has an output free of backpressure.
Each grant of a descriptor carries its pointer and the outputs served in that slot, and the last grant has
``grant_last`` set. An output is granted to at most one input in a slot, and never while its backpressure was
1 when sampled. Descriptors of one input and one class are granted in acceptance order; classes of one input are
independent.

Slot timing
-----------

Let E be the first edge of ``clk`` at which ``rst_n`` is sampled 1 after a reset. The cycle after edge E+2 is phase
0 of slot 0, and the phase then counts 0 to 11 without a stop. The slot count starts at 0 and increments at each
phase 0.

- ``out_bp`` is sampled at the edge that ends phase 11 and applies to the whole next slot.
- ``grant_valid`` and the grant fields of a slot are valid in its phase 9. ``grant_ptr``, ``grant_served`` and
  ``grant_last`` keep their value until the next grant of that input and are meaningful only with
  ``grant_valid``.
- ``xbar_sel`` changes at the edge that ends phase 8 and holds until the same edge of the next slot. Its valid
  bit is 1 exactly when that output appears in the ``grant_served`` of some input in the same slot, and its input
  field names that input.
- A descriptor offered in phase 0 of slot s to an awake input with an empty capture register enters its queue in
  the load window of slot s. If its class's head is empty it becomes that head and can be granted in slot s+1.
- After a core reset, ``desc_ready`` stays low until every head record has been written empty (4 K cycles, K
  being the number of fanout classes) and rises no earlier than phase 0 of slot 0.
- First grant latency from sleep is at most 30 cycles (25 by design), counted from the cycle in which
  ``desc_valid`` rises to the cycle in which ``grant_valid`` is 1.

Register port
-------------

An access starts when ``reg_req`` is 1 and the port is idle, and completes at the edge of ``clk_reg`` where
``reg_ack`` is 1. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be stable from the start to that edge. A new
access may start in the cycle after ``reg_ack``. Counted from the first cycle of ``reg_req`` to the cycle of
``reg_ack``, register addresses complete in 2 cycles. Core addresses cross the clock domains and, at the rated
clocks, complete in 5 to 7 cycles, most often 6. A core access starts its crossing only once no CONFIG transfer is
pending, so one made just after a CONFIG write can take up to 12 cycles, and one after two CONFIG writes in quick
succession up to 16. The first core access after a core reset waits for the CONFIG transfer as well and takes up to
12 cycles.

Register map (word addresses; unused bits read 0, writes to read-only fields are ignored, an unused address reads
0 and ignores writes):

============== ========== ======== ================================================================================
address        name       side     fields
============== ========== ======== ================================================================================
0x000          ID         register [31:16] 0x4D43, [15:8] 0x01, [7:0] K; read only
0x001          CONFIG     register [1:0] AGE_SHIFT (reset 2), [3:2] LENGTH_SHIFT (reset 0), [5:4] FANOUT_SHIFT
                                   (reset 1); read and write
0x002          STATUS     register [0] CORE_IN_RESET, live, read only; [1] READ_IN_RESET, sticky, write 1 to
                                   clear
0x003          SLOT       core     [15:0] slot count when the core serves the read; read only
0x010 + i      DROPS i    core     [15:0] parity errors, [31:16] empty bitmaps of input i, saturating; any write
                                   clears both
0x100 + 2 r    HEAD r     core     word 0 of head record r: [15:0] residue, [31:16] pointer
0x101 + 2 r    HEAD r     core     word 1 of head record r: [15:0] time stamp, [20:16] copies served, [23:21]
                                   class, [24] valid
============== ========== ======== ================================================================================

The head record index is r = 8 * input + class (input 0 to 15, class 0 to 7); classes at or above K read as empty
records (all zero). Head records are read only.

Where requests meet
-------------------

================================================ ================================================================
case                                             outcome
================================================ ================================================================
accept write and refill read on one SRAM         never in one cycle: refills are sampled at the ends of phases 9
                                                 and 10, accept writes at the ends of phases 11 and 0
refill and write to one full region in one slot  the refill reads the oldest entry first; the write then reuses it
arrival and release of its class's head in one   the refill takes the oldest queued entry; the arrival is written
slot                                             behind it, or loaded directly when the region was empty
register read and record write on one entry      the read returns the record from before that write; a record is
at one edge                                      at most 12 cycles behind the head registers
CONFIG write while the core is in reset          applied to the register side at once and to the core when it
                                                 leaves reset, before any other core access
CONFIG write while the core runs                 the core applies it at most 12 clk_reg cycles after its
                                                 ``reg_ack``; every phase 0 after that uses it
read of a core address while the core is in      returns 0 and sets STATUS.READ_IN_RESET; the core state is not
reset                                            touched
write of a core address while the core is in     completes with no effect
reset
write to DROPS, SLOT or HEAD while the core      the weights keep the CONFIG they use. The crossing carries the
runs                                             write data, but the core takes it as CONFIG only at address
                                                 0x001
core access in flight when the core enters       a core access, read or write, that the core has not answered
reset                                            when it enters reset completes as a read in reset (0,
                                                 READ_IN_RESET set); one that it answered just before may
                                                 complete either way
DROPS write and a drop in the same cycle         the counter is cleared; the drop is lost
================================================ ================================================================

Resets
------

============================= =====================================================================================
event                         outcome
============================= =====================================================================================
core reset alone              queues, heads and counters clear; ``desc_ready`` is 0 from the second edge after the
                              edge that samples ``rst_n`` at 0, ``grant_valid`` and the ``xbar_sel`` valid bits
                              from the third, and every other bit of the grant outputs and of ``xbar_sel`` from
                              the fourth until the first grant, because a reset that finds the root clock stopped
                              reaches the grant port registers one edge later; the register port keeps running
first access after core reset the register side sees the core in reset from about two ``clk_reg`` cycles after
                              ``rst_n`` falls until STATUS.CORE_IN_RESET reads 0, at most 10 ``clk_reg`` cycles after
                              ``rst_n`` rises (16 ``clk`` cycles of stretch and the synchronizers). A core access in
                              that window, the first cycle after ``rst_n`` rises included, completes as a read in
                              reset. The first core access after CORE_IN_RESET falls is served normally, after the
                              CONFIG transfer. A descriptor offered in the first ``clk`` cycle after ``rst_n`` rises
                              waits for ``desc_ready``
register reset alone          ``reg_ack`` is 0 from the second ``clk_reg`` edge after the edge that samples
                              ``rst_reg_n`` at 0 until 2 cycles after it rises (an access can still complete in
                              those first two cycles); CONFIG and STATUS
                              return to their reset values on the register side; the core keeps running with its
                              last configuration until the next CONFIG write
first access after register   a request presented in the first cycle after ``rst_reg_n`` rises is held until the
reset                         crossing is clear, then served normally; no earlier access is replayed
both resets                   ``rst_reg_n`` falls while ``rst_n`` is low or within 6 ``clk_reg`` cycles after it
                              rises: both domains start from reset values and the core receives the default
                              CONFIG. From 8 cycles after, the register reset acts alone. In between, either
power-up                      with every flop unknown, ``desc_ready`` is known from the second edge after the edge
                              that samples ``rst_n`` at 0, and ``grant_valid``, ``grant_last`` and the ``xbar_sel``
                              valid bits from the fourth, because the gate-enable flops take the reset force one
                              edge before the flops behind the gates; ``reg_ack`` is known from the second
                              ``clk_reg`` edge after the edge that samples ``rst_reg_n`` at 0
============================= =====================================================================================

Modes
-----

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` has ``test_mode`` at 1 for the whole test
session, both clocks at 10 ns, clock gates open and reset synchronizers bypassed. Chains 0 to 30 hold ``clk``
flops and chain 31 the ``clk_reg`` flops. ``scan_en`` is 1 while the chains shift. It is timed from ``clk`` like the
other test inputs of that clock, with 3 ns of the cycle outside the block, and may change only while ``clk_reg``
stands, because the two test clocks have no fixed phase.
Scan outputs come from SDFHx1 QN pins, so data on a chain is inverted at each flop.
