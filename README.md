# Snowdon-MCS

Snowdon-MCS is the multicast cell scheduler of one fabric plane of a 16-port switch. Each input keeps its
descriptors in fanout-class queues in a descriptor SRAM, and every 12-cycle slot the block scores all queue heads,
matches inputs to outputs in two weighted iterations with fanout splitting, and issues one grant per input and one
crossbar select per output. It is one flat block in ASAP7 at 900 MHz with 8 descriptor SRAMs and 4 residue SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and what the top
needs to place, clock and feed the block doc/integration.rst.

![layout](runs/layout.png)

The picture is the routed layout of run R (runs/r09_clean_run_and_port_clocks.rst): the SRAM row along the north
edge, the port pins along the south edge, the register port, clocks and scan on the west edge.

**Status: not signed off.** Run R is `make signoff SIGNOFF_RECORD=--record` of the frozen RTL from a clean
checkout at 647f84d, on 12 threads, uninterrupted, through every stage to GDS and the full `signoff run` in both
modes at every corner, then the own checks. Every sign-off check passed, port skew included, and the verdict was
SIGNOFF FAIL with 27 checks passed only because the port-skew row of the earlier run N was still pending with
nothing left to hold. The row is removed; no sign-off run has been made since. The own checks fail on the
partial-load power ratio, and the placed-cell count is about twice the planned figure (signoff/pending).

## Targets and results

Figures from run R (647f84d, 12 threads) unless the run column says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +6.9 ps (met) | R |
| hold at SS, TT and FF | slack >= 0 | +3.8 ps at FF (met) | R |
| register clock, scan shift | 4.0 ns, 10 ns | met in both modes at every corner | R |
| port registers within 5% of the mean arrival | 55.6 ps | 45.2 ps at SS, 30.2 ps at TT, 28.8 ps at FF (met) | R |
| clock slew at TT | 60 ps | 49.2 ps | R |
| throughput | one matching per 12 cycles | 12 cycles (bench_slot_cycles) | R |
| first-grant latency from sleep | 30 cycles | 25 cycles (bench_first_grant_cycles) | R |
| placed cells | about 50,000 | 110,560 at K = 3 (miss) | R |
| SLVT share | at most 25% | 19.78% (own check, final netlist) | R |
| scan chains | at most 500 flops | 32 chains, longest 372; shift simulation of every chain passes | R |
| outline | 2.5:1 at 52% starting utilization | 311.850 x 124.740 um, 52.00% | N |
| flops behind clock gates | at least 92% | 99.25% | R |
| idle and partial-load power | 15% and 40% of full load | 9.5% and 54.1% (partial misses), routed netlist with its parasitics | R |
| SRAM enabled only with an access | idle and partial runs | wrapper checks pass in every bench run | R |
| no control output unknown after reset | four-state run | passes, from power-up with gates closed on unknown enables | R |
| static IR drop | 2.4% at the workload's power | 1.20% VDD, 1.33% VSS at 35.7 mW (SRAMs 24.8 mW) | R |
| DRC, LVS, routing, antennas | sign-off | pass (ASAP7 has no antenna rules) | R |
| equivalence, gate-level simulation, crossings | sign-off | pass | R |
| mutants and coverage | sign-off bars | pass; lines 100%, branches 99.5% | R |

The SRAM views are typical only, so the IR drop, the total power and the timing of SRAM paths are estimates. The
power ratios are of standard-cell power alone. For power and IR analysis sign-off reads copies of the SRAM views
without their own power data, so that the SRAMs count at the requirements' 2.5 mW and 1.2 mW each
(flow/sram_power_views.py). Run N, the first clean run (cc9dcae), met setup and hold but failed port skew at
110.0 ps, and its IR check could not run on stale bump feed points. Both were fixed before run R.

## RTL freeze

Frozen at 50fc131. The frozen RTL passes the bench, coverage and mutants in CI. Synthesis and floorplan (run L):
94,803 cells, 12,573.1 um2 of scan-netlist standard cells and 6,554.2 um2 of SRAM macros, which at 52% starting
utilization give a die of 311.850 x 124.740 um (2.5:1) and a core of 305.478 x 120.420 um. Later RTL changes
need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed:

- Specification, interface and design review table (doc/). The covering test or run of each of R-1 to R-17
  passes, R-12 (IR drop) in run R. The size behind R-11 stays open.
- Reference model (model/) and 15 directed cases (tests/cases, `make cases`).
- RTL at full size, K = 3, frozen; the self-checking bench with 12 runs, coverage (lines 100%, branches 99.5%) and
  mutants, all in CI.
- Every stage as a scripted step that saves its database: synthesis, floorplan, power grid, scan swap, global
  placement, scan stitching, placement, clock tree with port-register balancing, global route with hold repair,
  detailed route, ECO, final (fill, netlist, parasitics, picture) and GDS; `make -f flow/flow.mk handoff` writes
  the abstract LEF, a Liberty model a corner and the pin order.
- `make signoff` runs the sign-off command and the project's own checks, and fails if either fails. Runs N and R
  ran it from clean checkouts of the frozen RTL to complete verdicts, run R without a stop.
- Setup, hold, port skew, clock slew and IR drop at every corner in both modes (run R).

Open (signoff/pending):

- A sign-off run with the shortened pending list, which should then give SIGNOFF OPEN.
- Partial-load power ratio (54.1% against 40% in run R). The idle ratio meets its limit. No RTL change found so far reaches 40%
  with four line-rate inputs at fanout 8 (runs/r07_power_study.rst).
- Size: 110,560 placed cells against about 50,000, at the smallest allowed K.

## Use

The test command, as CI runs it, is `bash .ci/run`, which calls `make ci`. It runs the bench with mutants and
coverage, the flow through global placement, the early sign-off check on the placed database and the floorplan
check, and ends with a line `N passed, N failed` (about 23 minutes on 6 threads).

| command | does |
|---|---|
| `make bench` | `signoff run` on lock, design and bench |
| `make mutants` | the same with mutants |
| `make cases` | regenerates tests/cases from the model (model self-test first) |
| `make -f flow/flow.mk place` | synthesis and the own stages through placement into build/flow |
| `make -f flow/flow.mk signoff` | every stage to GDS, then `signoff run`, the own checks on the final design and the hand-off views |
| `make -f flow/flow.mk handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF, SDC and pin order |
| `make -f flow/flow.mk check-floorplan` | holds the stitched database to the floorplan and scan targets |
| `make own-checks` | four-state reset runs, scan structure and shift, gating and SLVT shares, outline, power ratios |
| `make other-k` | the bench and model cases at K = 4, 5 and 6 |

build/ may be a link to a cache folder; every result is rebuilt from the committed files. runs/signoff.csv is
written by `signoff run --record` (`make signoff SIGNOFF_RECORD=--record`) and holds run R's figures. `make signoff`
took 3 hours 12 minutes in run R on 12 threads: 46 minutes to global route, 32 for detailed route, 38 for the
ECO stage with its second detailed route, 4 for the final stage and GDS, 55 for the sign-off run and 17 for
the own checks.

## Tools

The project needs these installed tools and uses them where they lie: `signoff` (the sign-off command, 1.6 or
later), Yosys with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in /opt/orfs with the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout and Python 3. Nothing of the kit is copied into the repository.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; mcs_pkg.sv holds NUM_CLASSES and the class tables |
| tb/ | the top-level bench and the SRAM simulation models |
| model/ | the reference model and the case generator |
| tests/cases/ | the generated directed cases |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, integration notes, design review |
