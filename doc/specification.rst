Snowdon-MCS specification
=========================

Snowdon-MCS is the multicast cell scheduler of one fabric plane of a 16-port switch. Sixteen inputs keep multicast
descriptors in fanout-class queues. Every slot of 12 core cycles the block scores all queue heads, matches inputs
to outputs in two iterations, and issues at most one grant per input and one crossbar select per output. The block
is one flat level, ``snowdon_mcs``, in ASAP7 at 900 MHz (1.111 ns), with eight descriptor SRAMs and four residue
SRAMs.

A slot carries one 256-byte cell per input, so 12 cycles at 900 MHz give 75.0 M cells/s per input, 1.54 times the
48.8 M cells/s of a 100 Gb/s port. A cell can be copied to up to 16 outputs in one slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - contents
   * - slot timer
     - ``mcs_slot_timer``
     - 1
     - phase 0 to 11, 16-bit slot count, ungated
   * - ingress and class steering
     - ``mcs_ingress``
     - 16
     - ungated ready flop, capture register, parity and bitmap check, fanout count, class select, time stamp,
       drop counters, hold register
   * - queue pair
     - ``mcs_queue_pair``
     - 8
     - one descriptor SRAM for inputs 2k and 2k+1, the region counters and indices, the SRAM port schedule, the
       load-window decisions
   * - head staging and weights
     - ``mcs_head_stage``
     - 16
     - K head registers, each behind its own clock gate, K weight units, both nominations, grant update, record
       write-back requests
   * - matcher
     - ``mcs_matcher``
     - 1
     - 16 per-output compare trees used by both iterations, backpressure register, taken mask, crossbar select
       registers
   * - residue store
     - ``mcs_residue_store``
     - 4
     - one 1R1W SRAM holding the head records of inputs 4g to 4g+3, record write-back, grant port registers of its
       four inputs, record reads for the register port
   * - register port
     - ``mcs_regs``
     - 1
     - ``clk_reg`` side: request/acknowledge port, CONFIG and STATUS, crossing to the core; core side: register
       reads and writes
   * - top
     - ``snowdon_mcs``
     - 1
     - clock gates, reset synchronizers, wake-up logic, instances

Kit cells stand only behind wrappers: ``mcs_sram_sp_256x64`` (fakeram_256x64), ``mcs_sram_1r1w_64x64``
(fakeregfile_64x64), ``mcs_clock_gate`` (ICGx1_ASAP7_75t_R), ``mcs_sync`` (two-flop synchronizer) and
``mcs_reset_sync``.

The package ``mcs_pkg`` holds every size. ``NUM_CLASSES`` (K) moves the area most. It is allowed from 3 to 6 and
does not change the throughput. K is 3, the value nearest the planned 50,000 cells after the trial synthesis.
Cells per unit from the synthesis of the frozen RTL at K = 3 (SS corner, buffers included; the trial-synthesis
run record has K = 4 as well):

===================== ====== ============ ========= ======
unit                  count  cells each   all cells flops
===================== ====== ============ ========= ======
mcs_head_stage        16     3,212        51,392    4,784
mcs_matcher           1      14,170       14,170    1,601
mcs_queue_pair        8      1,496        11,972    1,576
mcs_ingress           16     551          8,816     2,288
mcs_residue_store     4      1,342        5,368     1,144
mcs_regs              1      1,920        1,920     143
top, timer, wrappers                      1,165     57
total                                     94,803    11,593
===================== ====== ============ ========= ======

The head stages (weight units, nominations, head registers) and the matcher's 18-bit compare trees hold 69% of
the cells. The synthesized count includes 8,595 buffers, which global placement takes out before the flow adds
its own. The placed count of the final database adds what the stages insert (scripts/cell_breakdown.tcl, taps
and fill not counted). Run X is release 1.0's layout, counted with the script's earlier name patterns, which took
the clock stage's own cells with names of other forms (delay buffers inside a module, port taps, SRAM taps) for
synthesized logic; run AI is release 1.1's, counted with the present patterns, which move 202 such cells (86 delay
buffers inside modules, 16 port taps, 12 SRAM taps and 88 delay elements added at chain feet) to the clock tree.
Run X's database was not kept, so its rows were not counted again.

============================== ======= =======
origin                         run X   run AI
============================== ======= =======
synthesized logic              74,430  74,316
flops                          11,593  11,593
clock gates                    344     344
hold buffers                   11,133  15,240
design and timing repair       12,144  12,139
clock tree and port clocks     3,359   3,564
scan port buffers              64      64
placed cells                   113,067 117,260
============================== ======= =======

So the block is about 113,000 to 117,000 placed cells at K = 3, the smallest K allowed, against the requirements'
estimate of about 50,000. This is the size plan in the Budgets table.

Formats
-------

Descriptor (``desc_data`` bits of one port, 64 bits):

=========== ======== ==============================================================
field       bits     meaning
=========== ======== ==============================================================
pointer     [15:0]   buffer pointer, returned in the grant
destination [31:16]  output bitmap, bit j for output j
time stamp  [47:32]  covered by parity, then replaced by the block's slot count
length      [55:48]  bytes minus one, stored and not used for scheduling
reserved    [62:56]  zero, covered by parity; other values are accepted and ignored
parity      [63]     even parity over [62:0]: the XOR of all 64 bits is 0
=========== ======== ==============================================================

Grant (per input i): ``grant_valid[i]``, ``grant_last[i]``, ``grant_ptr[16*i +: 16]`` and
``grant_served[16*i +: 16]``, the outputs served in this slot. ``grant_last`` is 1 when the residue is empty after
this grant. Crossbar select (per output o): ``xbar_sel[5*o +: 5]`` = {valid, input[3:0]}.

Head record (residue SRAM word, 64 bits):

=========== ======== ==============================================================
field       bits     meaning
=========== ======== ==============================================================
residue     [15:0]   destinations not yet served
pointer     [31:16]  buffer pointer
time stamp  [47:32]  slot count at acceptance
served      [52:48]  copies served so far, 0 to 16
class       [55:53]  fanout class
valid       [56]     a head is present
reserved    [63:57]  zero
=========== ======== ==============================================================

Fanout classes
--------------

The fanout f of a descriptor is the number of ones in its destination bitmap (1 to 16). Its class is the number of
lower bounds in the table that are at most f, minus one. K = 4 follows the reference documents.

== ================= ============================
K  lower bounds      classes
== ================= ============================
3  1, 2, 8           1 | 2-7 | 8-16
4  1, 2, 4, 8        1 | 2-3 | 4-7 | 8-16
5  1, 2, 4, 8, 12    1 | 2-3 | 4-7 | 8-11 | 12-16
6  1, 2, 3, 4, 8, 12 1 | 2 | 3 | 4-7 | 8-11 | 12-16
== ================= ============================

Each input owns 128 entries of its pair's descriptor SRAM, split into K static regions of D = floor(128/K)
entries. The SRAM address of index x of class c of input i is 128 * (i mod 2) + c * D + x, with x wrapping at D.
Every K then fits the 8-bit address, and 128 - K * D entries stay unused.

== ==== ============================
K  D    region bases
== ==== ============================
3  42   0, 42, 84
4  32   0, 32, 64, 96
5  25   0, 25, 50, 75, 100
6  21   0, 21, 42, 63, 84, 105
== ==== ============================

Per input and class the queue pair keeps a count of written entries (0 to D), a read index and a write index. The
head register of a class is the oldest descriptor of that class. The entries behind it are in the region.

Invariant: a class whose head is empty has no written entry and no pending write. Every rule below keeps it, so a
refill is needed only when a head is released with entries behind it.

Slot schedule
-------------

The phase counts 0 to 11 and the slot count increments when the phase returns to 0. Both run from core reset
onwards and never stop. Head registers are stable from phase 0 to phase 8; they change at the end of phase 8
(grant update) and at the ends of phases 9, 10 and 11 (loads).

===== ==========================================================================================================
phase work
===== ==========================================================================================================
0     weights of all heads from age, queue length and remaining fanout; backpressure sampled at the end of phase
      11 is in force for the whole slot
1     first nomination: each input picks its heaviest valid head that has a destination not backpressured
2-3   first iteration: each output that is not backpressured grants the heaviest nominee that requests it (two
      tree levels a cycle)
4     first-iteration grants back at the inputs; taken mask = backpressured or granted outputs; inputs without a
      grant (losers) count, per head, the destinations already taken
5     second nomination among the losers' heads that still have a free destination
6-7   second iteration on the free outputs
8     final grants: served bitmap, residue = residue and not served, copies served, last copy, head release; the
      grant and crossbar registers load at the end of phase 8
9     grant outputs valid for this cycle; the crossbar select holds for 12 cycles, until the end of the next
      phase 8
9-11  load window: refill reads of released heads, direct loads of held arrivals into empty heads, accept writes
0-7   (next slot) record write-back of the changed heads to the residue store
===== ==========================================================================================================

Weights and keys
----------------

For each valid head of input i in phase 0:

- age = slot count - time stamp, saturated at 255. Each head keeps its age in an 8-bit saturating counter, set
  when the head is loaded and stepped at every slot boundary, so the phase-0 weight needs no 16-bit subtraction.
  A head's age never wraps. An entry that waited more than 65,535 slots in its region starts with a wrapped age
  when it is refilled (0.87 ms of waiting).
- length = the written entries of the head's region (0 to D), saturated at 63.
- fanout = ones in the head's residue (1 to 16).
- weight = 1023 when age is 255, else min(1023, (age << AGE_SHIFT) + (length << LENGTH_SHIFT) + (fanout <<
  FANOUT_SHIFT)), with the three shifts (0 to 3) from CONFIG. The value 1023 is the cap.

The priority P of input i in slot j (j = slot count in that slot) is the two-way shifting priority of the
dynamic-weight reference document (Yang et al., multicast scheduling with a dynamic weight, section on the input
priority): with l = j mod 16 and m = (i - l) mod 16, P = m when bit 4 of j is 0 and 15 - m when it is 1. The 16
priorities of a slot are a permutation of 0 to 15, so no two inputs tie, and over 32 slots each input is above
every other input in exactly half of them.

First-iteration key of a nominee: {4'hF, weight[9:0], P[3:0]} (18 bits). Inside an input the nominee is the
eligible head with the largest weight. Equal weights go to the head loaded first, and of a refill and a direct
load at one edge to the refilled head, whose descriptor was queued earlier. The order is kept as one bit for each
pair of heads, set when either head is loaded. A head is eligible in phase 1 when it is valid and its
residue has a destination that is not backpressured. Its request is residue and not backpressured.

Second-iteration key of a loser's head: {15 - t, weight[9:0], P[3:0]}, where t is the number of destinations of
its residue that are taken (backpressured or granted in the first iteration). A head is eligible in phase 5 when
it is valid and has a destination that is not taken, so t is at most 15. Inside an input the nominee is the
eligible head with the largest {15 - t, weight}, with equal ranks ordered as in the first iteration. Its request
is residue and not taken.

An output grants the nominee with the largest key among those that request it. Keys differ in their low four
bits, so the grant is unique. An input wins in at most one iteration, for its one nominee, and is served on every
output that granted it.

Waiting bound. A head is at the cap at the latest 255 slots after it is loaded, and from then on it
loses its input's first nomination only to an eligible head at the cap that was loaded before it, of which there
are at most K - 1. In a slot where its input has priority 15, the first-iteration nominee wins every output that
it requests, so each of those heads loses a destination in every such slot in which it is nominated. A head at
the cap is therefore granted at the latest in the (16 (K - 1) + 1)-th slot in which its input has priority 15 and
its residue has a destination free of backpressure: 33 such slots at K = 3, 49 at K = 4, 65 at K = 5 and 81 at
K = 6. Without backpressure every such nominee is served whole and the count is K, and since priority 15 comes
twice in every 32 slots, a head is granted within 255 + 16 K + 15 slots of being loaded: 318 slots at K = 3 and
366 at K = 6. A head with no head of its input at the cap loaded before it is granted at the latest in the first
slot at the cap in which its input has priority 15 and its residue has a destination free of backpressure.

Grant update in phase 8: served = outputs granting the input in either iteration; residue = residue and not
served; copies served increases by the ones in served; last = (new residue = 0). A head with last set is released
(valid cleared) at the end of phase 8. Its record then keeps the pointer, time stamp, class and copies served of
the released descriptor, with valid and residue at 0. A head is never valid with an empty residue.

Queueing and the load window
----------------------------

Ingress. ``desc_ready[i]`` comes from an ungated flop. A descriptor is accepted at a rising edge of ``clk``
where ``desc_valid[i]`` and ``desc_ready[i]`` are both 1, into the capture register. In the next cycle it is
checked: a parity error or an empty destination bitmap drops it and increments the matching saturating counter
(``DROPS`` register; a descriptor with both faults counts as a parity error), otherwise it moves to the hold register with its class. The time stamp is replaced by
the slot count of the load window in which the descriptor enters its queue, by direct load or by write, so ages
count in the block's own slots whatever the sender wrote. The capture register empties when its descriptor is
dropped, which needs no room in the hold register, or moves on to an empty or emptying hold register. Ready is 1
exactly while the capture register is empty, the slice clock runs, and the core is out of reset and record
initialisation.

Load window. A release is decided in phase 8 and known in phase 9. Per input, in order:

1. Refill. When a head of class r is released and its region count is above 0, the oldest entry of region r is
   read. The read address was preloaded from the nominee's class. Input 2k's read is sampled by the SRAM at the
   end of phase 9 and loads the head at the end of phase 10; input 2k+1's is sampled at the end of phase 10 and
   loads the head at the end of phase 11. The count decrements when the read is issued.
2. Direct load. In phases 9, 10 and 11, a held descriptor of class c is loaded straight into head c at the end
   of that phase when head c is empty after the release and no refill of class c is under way. By the invariant,
   region c is then empty. An input makes at most one direct load per window, so at most two of its records
   change in a slot. A second candidate stays in the hold register and is neither loaded nor written until the
   next window.
3. Accept write. Otherwise the held descriptor is written to region c, if the region has a free entry after
   this window's refill. Input 2k's write is decided in phase 10 and sampled at the end of phase 11; input
   2k+1's is decided in phase 11 and sampled at the end of phase 0 of the next slot. The count increments when
   the write is issued to the pin registers, one cycle before the SRAM samples it. A full region keeps the descriptor in the hold register, and the capture register then
   fills and holds ``desc_ready`` low.

Hold timing. A descriptor transferred at the end of phase p is checked in phase p + 1 and is in the hold register
from phase p + 2, when the capture register was empty and the hold register was empty or empties at the end of
phase p + 1. A held descriptor can be loaded directly at the
end of phase 9, 10 or 11 when it is held in that phase. It can be written when it is held in phase 10 (input 2k) or
phase 11 (input 2k+1). So a descriptor transferred in phases 0 to 8 enters its queue in the same slot; one
transferred in phase 9 does so for a direct load, or for a write at input 2k+1; later ones wait for the next window.

Every write is sampled at least eight cycles before the next release, so no refill is ordered ahead of a pending write and an arrival
is never stranded behind an empty head. When a refill and a write meet one region that was full, the read of the
oldest entry is sampled first and the write reuses that entry afterwards.

SRAM port schedule of one pair (sampling edge = end of the phase):

===== ==================================================
edge  access
===== ==================================================
9     refill read of input 2k
10    refill read of input 2k+1
11    accept write of input 2k
0     accept write of input 2k+1
other none; the macro is not enabled
===== ==================================================

Address, data and enables reach each SRAM from registers beside its pins, loaded one cycle before the sampling
edge. An SRAM is enabled only in a cycle with a write or a read whose data is used.

Residue store
-------------

Each residue SRAM holds the head records of inputs 4g to 4g+3 at address {n[1:0], class[3:0]}, n = i mod 4. The
matching loop never reads it. It keeps the committed record of every head for the register port.

At most two records of an input change in a slot: the nominee's (granted, possibly released and refilled) and a
directly loaded class. Input 4g+n writes its nominee's record with the write sampled at the end of phase n + 1 and
the directly loaded record with the write sampled at the end of phase n + 5 of the next slot, each only when it
changed, from the head registers, which by then show the grant, the release and any load. A record is therefore at
most 12 cycles older than its head register. A register read sampled by the SRAM at the same edge as a write to the
same entry returns the record from before that write.

After a core reset the block writes an empty record to all 4 * K used entries of each residue SRAM, one per cycle,
before ``desc_ready`` rises.

Register port
-------------

The register port runs on ``clk_reg`` (250 MHz), asynchronous to ``clk``. A request is ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` held stable until the access completes at the rising edge of
``clk_reg`` where ``reg_req`` and ``reg_ack`` are both 1. ``reg_ack`` is 1 for exactly one cycle per access, and
``reg_rdata`` is valid in that cycle (zero for a write). ``reg_req`` may stay high for a next access. The map and
the outcomes of colliding requests are in the interface document.

Register-side addresses (ID, CONFIG, STATUS and unused addresses) complete in the register domain. Core addresses
cross to ``clk`` by a toggle request and a toggle acknowledge through two-flop synchronizers. The request word
{we, addr, wdata} is held stable while the request toggle differs from the acknowledge toggle; the core's answer is
held stable in the same way, so both are qualified crossings.

CONFIG is held in the register domain. A write to CONFIG is applied locally and also sent to the core, which keeps
its own copy for the weight units. When the core leaves reset the register side sends the current CONFIG to the
core before any other core access, so a configuration written during a core reset takes effect then.

Resets and crossings
--------------------

``rst_n`` (core) and ``rst_reg_n`` (register) are asynchronous, active low and at least three cycles of their own
clock wide. Each passes as data through a two-flop synchronizer in ``mcs_reset_sync`` before any logic uses it,
so assertion and release both act on one edge of the domain's clock. In mode ``shift`` (``test_mode`` = 1) the
synchronizer output is bypassed by the raw reset. Every other flop has a synchronous reset or none; no ASAP7 scan
flop has an asynchronous reset.

In the core, the synchronized reset clears ``desc_ready`` one cycle before the rest of the core is reset, so no
descriptor is accepted at an edge where the core enters reset. Every clock-gate enable is forced on while its
domain's reset is asserted and for one cycle after, so a synchronous reset reaches the flops behind a closed gate.

A core reset alone clears queues, heads, counters and the core copy of CONFIG, holds ``desc_ready``,
``grant_valid`` and the crossbar select valid bits low, and leaves the register domain running. A register read of
a core address while the core is in reset returns zero and sets STATUS.read_in_reset; a write to a core address is
dropped. A register reset alone holds ``reg_ack`` low, resets CONFIG and STATUS on the register side, and leaves the
core and its configuration copy untouched.

Crossing handshake across resets. Each side receives the other side's reset as a synchronized level, and the core
stretches its level for 16 core cycles after release so that the register side always sees it. Both toggles and the
synchronizer stages that follow them are cleared while either reset is seen on that side, and no new access starts
until both sides are out of reset. Both toggles therefore leave reset at 0 with no edge in flight, no access is
replayed and no stray acknowledge is given. A core access in flight when the core enters reset is answered by the
register side from the synchronized core-reset level, as a read in reset.

Every crossing is one of:

====================================== =================== ====================================================
signal                                 scheme              reason
====================================== =================== ====================================================
``rst_n``, ``rst_reg_n``               synchronizer        asynchronous reset inputs, passed as data
request and acknowledge toggles        synchronizer        handshake across ``clk`` and ``clk_reg``
core and register reset levels         synchronizer        each side's reset seen by the other
request word, answer word, CONFIG word qualified           held stable while the toggles differ
====================================== =================== ====================================================

Clock gating and wake-up
------------------------

Gates are ICGx1_ASAP7_75t_R cells behind ``mcs_clock_gate``. Their test enable is ``test_mode``.

============================ ========================= ==================================================
gate                         parent                    enable
============================ ========================= ==================================================
root                         ``clk``                   any ``desc_valid``, any busy slice, register access,
                                                       record initialisation, reset
slice i (16)                 root                      ``desc_valid[i]`` or slice i busy, or a core-address
                                                       access or CONFIG transfer pending (every slice), or
                                                       reset
head i, c (16 K)             slice i                   grant update or load of that head, or reset
pair k (8)                   root                      an SRAM access of pair k in the next cycle
matcher stages               root                      the phase that loads that stage, while any slice is busy
matcher candidate o, g (64)  root                      phases 2 and 6, when a member of input group g requests
                                                       output o or the entry is still valid
residue write-back (4)       root                      a record write in the next cycle, initialisation
grant port i (16)            root                      load at phase 8 and clear at phase 9
register block               ``clk_reg``               a register access in progress
============================ ========================= ==================================================

The root and slice enables come from ungated flops placed beside their gates. Only the slot timer, the wake-up
and gate-enable flops, the 16 ``desc_ready`` flops and the synchronizers stay ungated, under 8% of the flops.

Port budgets count from the mean clock arrival, so every register on a path from or to a data port (1,765 of them)
must be clocked within 5% of the period, 55.6 ps, of the mean arrival of all ``clk`` registers at every corner.
The tree stage first balances the gated branches towards that mean. It then looks at the port registers alone: a
gate whose port registers are all early gets delay elements in front of its clock pin, a gate whose port registers
are all late moves one buffer up the tree, and single registers left outside 30 ps at SS are moved the same way.

The delay that balances the branches is built of chains of buffers, each driving one pin beside it. Once the tree
is final, every such buffer is a BUFx2, which gives about the delay of a BUFx12 there for a sixth of its internal
power, and each chain is brought back to the mean arrival of its registers with BUFx2 added at its foot. A chain in
front of a gate whose enable has the chain's delay and 25 ps of setup slack to spare is placed below the gate
instead, so that it runs only while the gate is open. The port gates keep their delay above them.

A clock pin more than 40 um from its driver gets a buffer of its own beside it, shared with the sinks within 20 um,
once after the registers are balanced and again after the last step that moves clock pins. These buffers are
BUFx2, or BUFx4 for more than four sinks, and the SRAM clock buffers are BUFx4. Ahead of the unit gates the tree
runs whenever any input is busy, so every BUFx12 there that drives less than 20 fF becomes a BUFx4 before the port
registers are balanced for the last time.

After routing, a stage moves every cell with setup slack to spare one threshold voltage up (SLVT to LVT, LVT to
RVT) to save leakage. Each endpoint keeps its setup and hold slack at SS and FF, or 10 ps where it had more. The
clock network, the clock gates and the flops keep their threshold voltage, because the RVT flops' clock pins are
3% lighter and would move the clock arrivals.

A slice is busy while its capture or hold register is full, any of its heads is valid, any of its regions holds an
entry, one of its own SRAM accesses is in flight, or a record write-back or a grant is pending. The other input of
the queue pair is not woken by these accesses. A head stage receives the phase, the slot count and the taken mask
through AND gates opened by its slice's run enable, so a sleeping stage sees constants and its logic stays still. ``desc_valid`` wakes the root and slice gates at the next edge,
so their clocks run from the second edge after ``desc_valid`` rises. ``desc_ready`` rises only from that edge,
and falls at the same edge as the slice enable, one cycle before the gate stops the clock, so every accepted
descriptor meets a running capture register.

Latency from sleep, counted in cycles of ``clk`` from the cycle in which ``desc_valid`` rises (cycle 0) to the
cycle in which ``grant_valid`` is 1: gates run from edge 2, ``desc_ready`` is 1 in cycle 2, the descriptor is
captured at edge 3 and held from edge 4. The hold register is direct-loaded at the end of the next phase 9, 10 or
11, and the grant follows in phase 9 of the next slot. The worst case is a descriptor held in phase 0, which waits
nine cycles for the window and 12 more for the grant: 4 + 21 = 25 cycles, against the limit of 30.

Scan
----

Full scan, with 32 chains of at most 500 flops: the ``clk`` flops in chains 0 to 30 and the ``clk_reg`` flops in
chain 31, so no chain mixes clocks and no lockup latch is needed. Flops are swapped to SDFHx1 after floorplan and
chains are stitched in placement order. ``scan_in`` and ``scan_out`` exist in the RTL, where ``scan_out`` is tied
low. Clock gates pass the clock when ``test_mode`` is 1, and reset synchronizers are bypassed. The synchronizer
first stages and the reset synchronizer flops stay out of the chains and are listed with their reason in the scan
report.

Floorplan
---------

The die is a 2.5:1 rectangle whose core gives 52% starting utilization, taken as (standard-cell area of the scan
netlist at floorplan + macro area) / core area. Macro area is 8 x 16.72 x 42.0 + 4 x 8.36 x 28.0 = 6,554.2 um2.
With 12,573.1 um2 of scan-netlist cells at K = 3, the core needs 36,784 um2. The die height is an even number of
rows with 8 rows of margin above and below the core, and the x margins are whole sites. A die of 311.850 x
124.740 um then gives a core of 305.478 x 120.420 um, exactly 2.5:1 at the die and 52.00% at the core. The width
leaves 11.5 um channels between the macros of the north row.

The outline was frozen with the RTL. The floorplan stage places it from fixed figures (``FLOORPLAN_DIE`` and
``FLOORPLAN_CORE`` in flow/config.mk) and no longer derives it from the netlist, so that an ECO, a tool update
or a later netlist cannot move an outline that the top has already placed:

=========== ======================================
outline     corners (um)
=========== ======================================
die         (0, 0) to (311.850, 124.740)
core        (3.186, 2.160) to (308.664, 122.580)
=========== ======================================

The own outline check holds the die to these figures and the 2.5:1 aspect, and reports the present netlist's
starting utilization in the frozen core against 52%.

- South edge: every descriptor, grant, backpressure and crossbar pin (1,696 pins), on M5 and M7, grouped per port
  from west to east: port 0 descriptor (valid, data, ready), grant (valid, last, pointer, served), backpressure,
  crossbar select, then port 1, and so on.
- West edge: register port, clocks, resets and scan, on M4 and M6.
- North row: the 12 SRAMs in port order, in four groups of (descriptor SRAM, residue SRAM, descriptor SRAM), each
  group above its four ports, with pin edges facing a logic channel of at least 10 um for hold buffers.
- Input slices (ingress, queue pair logic, head staging) form a column above each port. The matcher forms a band
  between the head staging and the SRAM row.
- Signal routing on M1 to M7. The grid uses M1 rails, M5 and M6 straps, sparse M7 straps and an M8/M9 mesh under
  bumps on a 50 um pitch, VDD and VSS alternating, densest over the SRAM row.

Budgets
-------

=============================== ================================================================================
item                            budget
=============================== ================================================================================
cells                           about 113,000 to 117,000 placed at K = 3: the 86,208 synthesized cells of the
                                Units table without buffers, and about 27,000 to 31,000 hold, repair and
                                clock buffers that the
                                stages add (run X: 113,067; run AI: 117,260); the requirements' estimate was
                                about 50,000
flops                           about 10,000 at K = 4
stage delay                     one phase per stage, setup at SS with 35 ps uncertainty and 5% OCV
first-grant latency             at most 30 cycles from sleep (bench figure first_grant_cycles), 25 by design
throughput                      one matching every 12 cycles (bench figure slot_cycles)
idle and partial power          at most 15% and 40% of full-load standard-cell power
IR drop                         3% at 1.25 times full load, so 2.4% at the workload's power, with the SRAMs at
                                2.5 mW per 256x64 and 1.2 mW per 64x64 and no other SRAM power
SLVT                            at most 25% of cells
clock gating                    at least 92% of flops behind gates
=============================== ================================================================================

Port budgets count from the mean clock arrival at the registers: input delay 0.45 ns on descriptors and 0.55 ns on
backpressure, output delay 0.50 ns on ``desc_ready`` and grants and 0.60 ns on crossbar selects, 1.6 ns each way
on the register port. Minimum delays are 0. Every port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF.

Power workloads
---------------

Power is read from three runs of the bench on the routed netlist, with the final SPEF, at the typical corner. Each
run is simulated twice from time 0, once to the start and once to the end of its window, and the difference of
the two activity files gives the window's activity. Standard-cell power is the total without the macros. The idle
and partial-load figures are given as ratios of the full-load figure.

============ ======================= ======================================== ==================================
run          inputs                  offered                                  window
============ ======================= ======================================== ==================================
idle         none                    nothing                                  3,000 cycles from 2 slots after
                                                                              start-up, with the block asleep
partial load 0, 5, 10 and 15         one descriptor every 18.432 cycles each  from 20 slots after the inputs
                                     (48.8 M cells/s, the line rate of a      start to their stop 250 slots
                                     100 Gb/s port), the first within 18      after they start (2,760 cycles)
                                     cycles
full load    all 16                  saturated: a new descriptor as soon as   250 slots from 20 slots after the
                                     the last one is taken                    inputs start (3,000 cycles)
============ ======================= ======================================== ==================================

In both loaded runs each destination bitmap is drawn uniformly from the 65,535 non-empty bitmaps, which gives an
average fanout of 8. The four partial-load inputs sit in four
different queue pairs and one in each residue group.

The partial run prints each active input's accepted rate over its window as a FIGURE line
(``partial_accepted_per_cycle_input<n>``), with the copies served per slot and the descriptors held in the queues
at both ends of the window, so that the line rate of the four inputs is measured, not assumed. Note that four
inputs at line rate and fanout 8 offer 20.8 copies a slot, more than the 12.4 that the scheduler serves them, so
their queues grow through the window and the rate holds only for as long as the queues can take the excess.
