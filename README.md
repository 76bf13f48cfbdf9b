# Snowdon-MCS

Snowdon-MCS is the multicast cell scheduler of one fabric plane of a 16-port switch. Each input keeps its
descriptors in fanout-class queues in a descriptor SRAM, and every 12-cycle slot the block scores all queue heads,
matches inputs to outputs in two weighted iterations with fanout splitting, and issues one grant per input and one
crossbar select per output. It is one flat block in ASAP7 at 900 MHz with 8 descriptor SRAMs and 4 residue SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and what the top
needs to place, clock and feed the block doc/integration.rst.

![layout](runs/layout.png)

The picture is the routed layout of run AR (release 1.4): the SRAM row along the north edge, the port pins along
the south edge, the register port, clocks and scan on the west edge.

**Status: release 1.4, not signed off.** Release 1.4 is release 1.3 with lighter buffers in the clock tree where
it runs in every load (a5d4f25): the far-sink buffers are BUFx2, or BUFx4 for more than four sinks, the SRAM clock
buffers BUFx4, every BUFx12 ahead of the unit gates that drives under 20 fF a BUFx4, and clock buffers left without
a load are removed. The global-route stage follows each incremental route with a fresh one (70b76d1). Release 1.4
is the commit that carries this status; its stage inputs are those of 70b76d1, and later commits change only
documents and records. Its layout, run AR, was built in one build folder that started empty in this checkout:
synthesis to placement with the stage inputs of d1bca1a (equal to run AO's, and the clock tree of d1bca1a built on
it repeated run AQ's tree-stage lines), then the clock tree of a5d4f25, and `make signoff NUM_CORES=12
SIGNOFF_RECORD=--record` at 70b76d1 from global route to GDS (2 hours 33 minutes), the full sign-off run in both
modes at every corner, the own checks and the hand-off views (2 hours 16 minutes). It gave **SIGNOFF PASS** with
28 checks passed, setup +6.3 ps at SS and hold +9.8 ps at FF among them, and the record (runs/signoff.csv) was
rewritten with its figures. The own outline check passes at 52.24% starting utilization. One own check fails: the
partial-load power ratio, 50.7% against 40% (signoff/pending), below the 51.2% at which this miss is listed
(release 1.1) and the 53.3% of release 1.3. Run record runs/r23_partial_load_clock_power.rst.

Against release 1.3, release 1.4 keeps the 12-cycle slot, 900 MHz with setup and hold met, the first grant in 25
cycles and every other target of the table below. Standard-cell power at the typical corner on the routed netlist
with its parasitics is 8.91 mW at full load against 9.53 mW, 4.52 mW at partial load (50.7%) against 5.08 mW
(53.3%) and 0.57 mW idle (6.3%) against 0.70 mW (7.3%). Run AQ's rise over run AP lay in its clock tree alone, 0.32
mW at partial load on one placement, most of it in 40 far-sink BUFx12 between the root gate and the unit gates,
which run in every load. Other figures moved, all within the specification's limits: setup +6.3 ps against +2.6 ps;
hold +9.8 ps against +14.1 ps, below the 12 ps that the flow aims to keep inside the block for the top's flat
timing; port skew 41.6 ps at SS against 44.6 ps, but 42.4 and 41.9 ps at TT and FF against 26.3 and 24.6 ps; the
clock slew at TT 59.3 ps against 44.6 ps, 0.7 ps inside the 60 ps limit, at a leaf of the clk_regs tree that the
lighter tree made a BUFx4 for ten flops spread over about 35 um; 120,575 placed cells against 118,325, 17,289 of them hold buffers
(release 1.1: 15,240; run AQ's were not counted); SLVT share 1.89% against 1.65%. The lighter tree makes the SRAM
clocks 25 to 50 ps later against the mean of the registers, because their taps are chosen before the resizing, and
the ECO stage, whose hold repair spent most of its iterations on the SRAM input pins, took 79 minutes against 52 in
run AI (runs/r23_partial_load_clock_power.rst).

Release 1.3 (run AQ, d1bca1a, SIGNOFF PASS with 28 checks, runs/r22_release_1_3.rst) carries three repairs of
release 1.1 in the RTL, the specification, the reference model, the constraints and the flow: a head whose age
saturates takes the weight cap and equal weights inside an input go to the head loaded first, so every head is
granted within the specification's waiting bound; a bad descriptor is dropped in the cycle after it is taken even
while the hold register is full; and mode shift times `scan_en` from `clk` with the tester's 3 ns, holding the SE
pins of the `clk_reg` chain at 1 (the tester changes `scan_en` only while `clk_reg` stands). The bench holds a
test for each, which fails on release 1.1's RTL. Release 1.4 keeps all three. Its partial-load ratio was 53.3%.

Release 1.2 (run AM, a clean checkout of 27aef85, SIGNOFF PASS, runs/r19_release_1_2.rst) carried the same three
repairs with equal heads ordered by time stamp, whose larger netlist gave 53.45% starting utilization in the frozen
outline, so its own outline check failed; release 1.3 orders them by loading.

Release 1.1, on its own RTL, for comparison.

**Release 1.1, not signed off.** Release 1.1 is the commit that carries runs/r18_release_1_1.rst; its
stage inputs are those of 5312292 and its record (runs/signoff.csv, record run AH) that of bacc07c, the checkout
of run AI (later commits change only documents, records and two analysis scripts that no stage or sign-off run
reads). Run AI is `make signoff NUM_CORES=12` from a clean clone of bacc07c with an empty build folder: every
stage to GDS, the full `signoff run` in both modes at every corner, the own checks and the hand-off views, in 3
hours 8 minutes. It gave **SIGNOFF PASS** with 29 checks passed, among them the lock (the testbench is among the
locked files) with the frozen outline's die-area goal, and the record check against runs/signoff.csv. Release 1.1
is a power recovery on the frozen RTL and outline: smaller delay elements in the clock tree, some below their
gates, and a stage after routing that moves cells with slack to a higher threshold voltage
(runs/r17_power_recovery.rst). Standard-cell power at the typical corner on the routed netlist:

| load | release 1.0 (run Z) | release 1.1 (run AI) |
|---|---|---|
| full | 10.88 mW | 9.18 mW (-15.6%) |
| partial | 5.88 mW (54.1% of full) | 4.70 mW (51.2% of full) |
| idle | 1.03 mW (9.4% of full) | 0.62 mW (6.7% of full) |

The release's own aim, full-load power at most 9.79 mW (10% below release 1.0), is met, and so is its bar: lower
power at partial and full load, idle not higher, the partial ratio not above 54.1%, and release 1.0's sign-off
figures held: setup +3.8 ps at SS, hold +12.1 ps at FF (+9.5 ps kept for the top), port skew 45.0 ps at SS,
clock slew 41.6 ps, IR drop 1.32%, SLVT share 1.25%. Port skew at TT and FF (37.2 and 32.3 ps) is larger than
release 1.0's (29.9 and 28.2 ps), within the specification's 55.6 ps; the block has 4,193 more placed cells,
mostly hold buffers.

Release 1.0 stays buildable from its checkout: stage inputs of 60fc874, record 6feb2f0, run Z
(runs/r16_release_1_0.rst).

Signed off by the sign-off command: timing in both modes at every corner, clocks, DRC (in part, see below), LVS,
routing, IR drop, power, equivalence, gate-level simulation, crossings, the bench with mutants and coverage, and
the frozen outline. Not signed off: the project's own partial-load power check fails, 51.2% of full-load power
against 40% (run AI; 54.1% in release 1.0; signoff/pending), because at fanout 8 the four partial-load inputs, though
accepted at line rate, offer 20.8 copies a slot, so that their queues grow and the matcher, queue pairs and
residue stores work near full load; three attempts missed. For that reason the sign-off command was not run with
`--release`, whose bars fail on any open item.

Hand-off views (integration notes): GDS, abstract LEF, one Liberty model a corner, pin order, netlist, SPEF, the
SDC of both modes, and the power, IR and bump reports, written to build/flow/handoff by `make signoff` (or `make
-f flow/flow.mk handoff handoff-reports` on a finished build). `make -f flow/flow.mk handoff-arcs lef-readback`
sets each Liberty model beside the routed netlist and reads the LEF back; on run AI the models' check arcs agree
to 0.01 ps and their clock-to-output arcs are 0.4 to 1.9 ps faster than the netlist's, under 1% (the model lumps
each port wire, whose RC delay the netlist carries; reg_ack's wire of about 1 kohm gives the largest shortfall), and
the LEF's 1,845 pins, layers and outline match the pin order and the final DEF.

## Targets and results

Figures from run AR (release 1.4, stage inputs of 70b76d1, 12 threads, runs/r23_partial_load_clock_power.rst),
with run AQ's beside them (release 1.3, d1bca1a, runs/r22_release_1_3.rst). Release 1.1's are in
runs/r18_release_1_1.rst and release 1.0's in runs/r16_release_1_0.rst.

| target | limit | release 1.3, run AQ | release 1.4, run AR |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +2.6 ps (met) | +6.3 ps (met) |
| hold at SS, TT and FF | slack >= 0 | +14.1 ps at FF (met) | +9.8 ps at FF (met) |
| register clock, scan shift | 4.0 ns, 10 ns | met in both modes at every corner; `scan_en` in mode shift +5.11 ns setup at SS (the worst path captured by `clk` in that mode), the mode's worst hold +14.1 ps at FF | met in both modes at every corner; `scan_en` in mode shift +5.10 ns setup at SS, the mode's worst hold +9.8 ps at FF |
| port registers within 5% of the mean arrival | 55.6 ps | 44.6 ps at SS, 26.3 ps at TT, 24.6 ps at FF (met) | 41.6 ps at SS, 42.4 ps at TT, 41.9 ps at FF (met) |
| clock slew at TT | 60 ps | 44.6 ps | 59.3 ps |
| throughput | one matching per 12 cycles | 12 cycles | 12 cycles |
| first-grant latency from sleep | 30 cycles | 25 cycles | 25 cycles |
| placed cells | estimate about 50,000; corrected plan about 113,000 to 117,000 at K = 3 | 118,325 (95,715 synthesized) | 120,575: 75,310 synthesized logic, 11,641 flops, 344 clock gates, 17,289 hold buffers, 12,283 repair buffers, 3,644 clock-tree cells, 64 scan port buffers |
| SLVT share | at most 25% | 1.65% | 1.89% |
| scan chains | at most 500 flops | 32 chains, longest 374; shift simulation passes | 32 chains, longest 374; shift simulation passes |
| outline | 2.5:1 at 52% starting utilization, frozen | the same frozen outline, die-area goal passes; 52.24% starting utilization (met; 59.80% after routing, without fill) | the same frozen outline, die-area goal passes; 52.24% starting utilization (met; 60.18% after routing, without fill) |
| flops behind clock gates | at least 92% | 99.25% | 99.25% |
| idle and partial-load power | 15% and 40% of full load | 7.3% and 53.3% (partial misses) of 9.53 mW | 6.3% and 50.7% (partial misses) of 8.91 mW, routed netlist with its parasitics; the four partial-load inputs are accepted at 100.2% of line rate over the window |
| SRAM enabled only with an access | idle and partial runs | pass | pass |
| no control output unknown after reset | four-state run | passes | passes |
| static IR drop | 2.4% at the workload's power | 1.20% VDD, 1.33% VSS at 34.35 mW | 1.20% VDD, 1.20% VSS at 33.68 mW |
| DRC, LVS, routing, antennas | sign-off | pass | pass |
| equivalence, gate-level simulation, crossings | sign-off | pass; crossings 12 of 12 | pass; crossings 12 of 12 |
| mutants and coverage | sign-off bars | pass, 26 of 30 and 20 of 20; lines 100%, branches 99.5% | pass, 26 of 30 and 20 of 20; lines 100%, branches 99.6% |

The SRAM views are typical only, so the IR drop, the total power and the timing of SRAM paths are estimates. The
power ratios are of standard-cell power alone. For power and IR analysis sign-off reads copies of the SRAM views
without their own power data, so that the SRAMs count at the specification's 2.5 mW and 1.2 mW each
(flow/sram_power_views.py). Run N, the first clean run (cc9dcae), met setup and hold but failed port skew at
110.0 ps, and its IR check could not run on stale bump feed points. Both were fixed before run R, whose verdict
was SIGNOFF FAIL only on a pending row that had nothing left to hold.

## RTL freeze

Frozen at 50fc131. The frozen RTL passes the bench, coverage and mutants in CI. Synthesis and floorplan (run L):
94,803 cells, 12,573.1 um2 of scan-netlist standard cells and 6,554.2 um2 of SRAM macros, which at 52% starting
utilization give a die of 311.850 x 124.740 um (2.5:1) and a core of 305.478 x 120.420 um. The outline froze
with the RTL: the floorplan stage now takes it as fixed figures (flow/config.mk), and the own outline check reports
a later netlist's starting utilization in it. Later RTL changes need a reason from a report, a review or a failing
test.

## What is closed and what is open

Closed:

- Specification, interface and design review table (doc/). The covering test or run of each of R-1 to R-17
  passes, R-12 (IR drop) in runs R and S. The size behind R-11 stays open.
- Reference model (model/) and 17 directed cases (tests/cases, `make cases`).
- RTL at full size, K = 3, frozen; the self-checking bench with 12 runs, coverage (lines 100%, branches 99.5%) and
  mutants, all in CI.
- Every stage as a scripted step that saves its database: synthesis, floorplan, power grid, scan swap, global
  placement, scan stitching, placement, clock tree with port-register balancing, global route with hold repair,
  detailed route, ECO, SLVT swaps, threshold steps for leakage, final (fill, netlist, parasitics, picture) and
  GDS.
- `make signoff` runs the sign-off command and the project's own checks, then writes the hand-off views (GDS,
  abstract LEF, a Liberty model a corner, netlist, SPEF, SDC, pin order, bump list, power and IR reports) into
  build/flow/handoff, and fails if any step fails. Runs N, R and S ran it from clean checkouts of the frozen RTL,
  runs R and S without a stop.
- Every check of the sign-off command, in both modes at every corner: SIGNOFF PASS in runs S, T, W, X, Z, AI, AM,
  AQ and AR, runs S, X, Z, AI and AM from clean checkouts, run AQ from the clock-tree stage on in a clean checkout's
  build, run AR in a build folder that started empty in this checkout, with the clock tree and global route of
  later commits than its placement (see Status).
- Release 1.4 (runs/r23_partial_load_clock_power.rst): run AR with the stage inputs of 70b76d1, SIGNOFF PASS with
  the lock and the die-area goal compared and the record rewritten; the own outline check passes at 52.24%. The
  partial-load ratio falls from release 1.3's 53.3% to 50.7%, below the 51.2% at which the miss is listed. Run
  AQ's rise over run AP was placed in the clock tree by comparing both trees part by part on one placement.
- Release 1.3 (runs/r22_release_1_3.rst): run AQ at d1bca1a, SIGNOFF PASS with the lock and the die-area goal
  compared and the record rewritten; the own outline check passes at 52.24%. The order of equal heads by loading
  (8ec5103), tie cells split at placement (140af36), hold buffers where the short path branches off (900db09) and
  far clock sinks buffered after the tree's last pin moves, with the port registers balanced last (d1bca1a), each
  mend a miss of runs AM, AN, AO and AP (runs/r20_order_of_loading.rst, runs/r21_release_1_3.rst).
- Release 1.2 (runs/r19_release_1_2.rst): run AM from a clean checkout of 27aef85, with the lock and the die-area
  goal compared and the record rewritten unchanged; the three repairs each have a bench test that fails on release
  1.1's RTL; `scan_en` is timed in mode shift.
- Release 1.0 (runs/r16_release_1_0.rst): run Z from a clean checkout of 60fc874, with the lock, the die-area goal
  and the record check against runs/signoff.csv compared, equal to run X in every recorded figure; hand-off views
  compared (Liberty arcs against the routed netlist at each corner, abstract LEF read back against the pin order
  and the DEF), each comparison seen to fail on a broken input.
- Release 1.1 (runs/r18_release_1_1.rst): run AI from a clean checkout of bacc07c, with the lock (testbench
  included), the die-area goal and the record check against record run AH compared; standard-cell power 9.18 mW at
  full load (aim at most 9.79 mW), 4.70 mW at partial load and 0.62 mW idle, each below release 1.0's; hand-off
  checks repeated on its views, each seen to fail on a broken input.
- CI time: 594 s on the landing of 1cd2175, within the 20-minute aim (see Use).
- Hold margin inside the block: +12.1 ps at FF in run AI (+9.5 ps in release 1.0), for the top's flat timing.
- Frozen outline: fixed die and core in the floorplan stage, equal to run X's database; the die-area goal of the
  locked limits passes on run X's database (runs/r15_closure.rst) and in run Z's full sign-off run.
- Size plan: 117,260 placed cells at K = 3 in release 1.1 (113,067 in release 1.0), the smallest K allowed, where
  the requirements estimate about 50,000.
  The specification's Units table derives it and its Budgets table carries it, so the count is no longer pending.
- Power workloads: the idle, partial-load and full-load runs are stated in the specification's Power workloads
  section, and the partial run prints the accepted rate of each of its inputs.
- Review draws on run S's layout: 16 more DRC draws pass, and three more mutant draws pass, with the bench
  extended for every survivor that a port can show (runs/r11_review_draws.rst). On run W's layout, which run X
  repeats, ten more DRC draws pass (runs/r13_hold_margin.rst, runs/r14_clean_run_x.rst).

Open (signoff/pending):

- Partial-load power ratio: 50.7% against 40% in run AR (release 1.4; 53.3% in release 1.3, 51.1% in release 1.2,
  51.2% in release 1.1, 54.1% in release 1.0); the idle ratio meets its limit. The four partial-load inputs are taken at line rate over the window, but at
  fanout 8 they offer 20.8 copies a slot, of which 12.4 are served against 15.4 at full load, so their queues grow
  and the matcher, queue pairs and residue stores work near full load. Three attempts missed before release 1.1:
  two in the RTL (runs/r07_power_study.rst) and one in the clock tree (run V, runs/r12_clock_power_attempt.rst).
  Release 1.1's recovery took the ratio from 54.1% to 51.2%; even a clock tree with no power above the unit gates
  would leave 42 to 43% (run R). Meeting 40% needs an architecture change, which no report has yet asked for.

Known limit without a row: in release 1.4 the clock slew at TT is 59.3 ps against the specification's 60 ps
(release 1.3: 44.6 ps), port skew at TT and FF is 42.4 and 41.9 ps (release 1.3: 26.3 and 24.6 ps), and hold
inside the block is +9.8 ps at FF, below the flow's own aim of 12 ps for the top's flat timing (release 1.3: +14.1
ps). The tree stage resizes a light leaf by its placement-estimate load alone and chooses the SRAM clock taps
before it resizes; the record names both as the next changes to try (runs/r23_partial_load_clock_power.rst).

Known limit without a row: mode shift times `scan_en` from `clk` only. The 66 SE pins of the `clk_reg` chain are
held at 1 there, because from `clk` they would take the crossing bound of one core period, which the tester's
3 ns cannot meet, so the tester must change `scan_en` only while `clk_reg` stands (integration notes).

Known limit without a row: the Liberty models' clock-to-output arcs are 0.8 to 1.9 ps faster than the routed
netlist's in run AR (reg_rdata[0] at the slow corner 1.90 ps), 0.8 to 1.8 ps in run AQ (reg_ack at the slow
corner 1.79 ps, 0.61%), 0.4 to 1.9 ps in run AI (reg_ack at the slow corner 1.92 ps, 0.64%; in release 1.0 2.07 ps, the one row beyond the
check's 2 ps). The model holds each port wire as a lumped pin capacitance and leaves out part of its RC delay,
which grows with the wire's resistance, about 1 kohm on reg_ack (runs/r16_release_1_0.rst).

Checked only in part, by the sign-off command's own notes: the DRC deck runs on 84 of the die's 416 windows in
each draw. On run AI's GDS (release 1.1) nine draws passed (the default and seeds 2 to 9) and cover 286 of the
windows, as scripts/drc_window_count.py counts them from the window files; 86 of the 130 never drawn lie in the
four rows over the SRAMs, and those 130 were not checked on this layout. On the GDS of runs AQ and AR (releases 1.3
and 1.4) only the default draw ran (84 windows); no seeded draw was run on them. On run W's GDS, whose geometry release
1.0's runs X and Z repeat, eleven draws had covered 303 windows. 133 of 36,166 compare points of the RTL-to-netlist check rest
on random simulation instead of a proof in run AI (123 in release 1.0); in run AQ the check reports every output,
register, clock, reset and macro input proved, with scan_en and test_mode at 0; in run AR it passed its 6 items
with scan_en and test_mode at 0, and its proof counts were not read. Four mutants of the main draw and seven of
the review draws survive, each changing logic whose value no port shows (runs/function_bench_mutants.rst). A
fault found outside the draws, core writes to DROPS, SLOT or HEAD that load their data into the core's CONFIG,
is caught only by the second bench, tb/snowdon_mcs_regs_tb.sv. The sign-off command runs it in coverage and
mutants, so CI fails on that fault. Its bench check does not run it, and by the command's help an extra bench
does not count at a release, where only the locked bench binds. It has not been run on a netlist.

## Use

The test command, as CI runs it, is `bash .ci/run`, which calls `make ci`. It runs the bench with mutants and
coverage, the flow through global placement, the early sign-off check on the placed database and the floorplan
check, and ends with a line `N passed, N failed`. The function checks run beside the flow steps, and the early
sign-off check beside the scan stitching and floorplan checks. CI passed in 594 s on the landing of 1cd2175,
in 896 s in a clean clone of c467354 and in 764 s in a clean clone of ce888d0 (release 1.4), each with an empty
HOME, within its 20-minute aim; on the slower machines before it took 1,409 s at 309808d and 1,955 s at 566c37b.

| command | does |
|---|---|
| `make bench` | `signoff run` on lock, design and bench |
| `make mutants` | the same with mutants |
| `make cases` | regenerates tests/cases from the model (model self-test first) |
| `make -f flow/flow.mk place` | synthesis and the own stages through placement into build/flow |
| `make -f flow/flow.mk signoff` | every stage to GDS, then `signoff run`, the own checks on the final design and the hand-off views |
| `make -f flow/flow.mk handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF, SDC and pin order |
| `make -f flow/flow.mk check-floorplan` | holds the stitched database to the floorplan and scan targets |
| `make -f flow/flow.mk check-scan-enable` | holds mode shift to timing `scan_en` on the stitched database (CI; `check-scan-enable-bad` shows it fail with `scan_en` constant) |
| `make own-checks` | four-state reset runs, scan structure and shift, gating and SLVT shares, outline, power ratios |
| `make other-k` | the bench and model cases at K = 4, 5 and 6 |

build/ may be a link to a cache folder; every result is rebuilt from the committed files. runs/signoff.csv is
written by `signoff run --record` (`make signoff SIGNOFF_RECORD=--record`) and holds the figures of run AR
(release 1.4). On 12 threads run AR took 19 minutes from synthesis to placement, 16 for the clock tree, and from
global route on 17 minutes to global route, 28 for detailed route, 79 for the ECO stage, 29 for the swap,
threshold and final stages and GDS, and 2 hours 16 minutes for the sign-off run, the own checks and the hand-off
views. From the clock-tree stage on, run AQ took 2 hours 12 minutes to GDS and 1 hour 41 minutes for the
sign-off run, the own checks and the hand-off views on 12 threads; run AO, the same checkout's full flow to GDS,
took 2 hours 42 minutes. `make signoff` from a clean checkout took 3 hours 8 minutes in run AI on 12 threads: 38
minutes to global route, 32 for detailed route, 52 for the ECO stage with its fresh global route and second
detailed route, 13 for the swap and threshold stages, 4 for the final stage and GDS, 42 for the sign-off run with
the own checks beside it and 5 for the hand-off views (peak memory 23.7 GB). It took 3 hours 29 minutes in run S
on 12 threads: 50 minutes to global route, 33 for detailed
route, 38 for the ECO stage with its second detailed route, 5 for the final stage and GDS, 58 for the sign-off
run, 21 for the own checks and 5 for the hand-off views. Run W's machine was about twice as slow in the router:
from global route, detailed route took 58 minutes, the ECO stage 88, the swap stage 10, the final stage and GDS
7 and the sign-off run 110, with the own checks beside it on three more threads. Run X, from a clean checkout on
that machine kind while DRC draws took three more threads, took 6 hours 5 minutes: 79 minutes to global route,
55 for detailed route, 95 for the ECO stage, 17 for the swap stage, 9 for the final stage and GDS, 102 for the
sign-off run with the own checks beside it and 8 for the hand-off views.

## Tools

The project needs these installed tools and uses them where they lie: `signoff` (the sign-off command, 1.6 or
later), Yosys with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in /opt/orfs with the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout and Python 3. Nothing of the kit is copied into the repository.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; mcs_pkg.sv holds NUM_CLASSES and the class tables |
| tb/ | the top-level bench (locked), a second bench for register writes, the SRAM simulation models |
| model/ | the reference model and the case generator |
| tests/cases/ | the generated directed cases |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, integration notes, design review |
