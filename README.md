# Snowdon-MCS

Snowdon-MCS is the multicast cell scheduler of one fabric plane of a 16-port switch. Each input keeps its
descriptors in fanout-class queues in a descriptor SRAM, and every 12-cycle slot the block scores all queue heads,
matches inputs to outputs in two weighted iterations with fanout splitting, and issues one grant per input and one
crossbar select per output. It is one flat block in ASAP7 at 900 MHz with 8 descriptor SRAMs and 4 residue SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst.

![layout](runs/layout.png)

The picture is the routed layout of run K (runs/r06_first_full_pass.rst): the SRAM row along the north edge, the
port pins along the south edge, the register port, clocks and scan on the west edge.

**Status: not signed off.** Run K took the trial RTL from an empty build folder through every stage, the ECO
stage included, to GDS and the full `signoff run` in both modes at every corner: SIGNOFF FAIL on slack, clocks
and ir, with 25 checks passed. Run J, the same routed design without the ECO stage, failed the same three
checks with larger slack misses. The misses are listed in signoff/pending. The RTL is frozen at 50fc131
(runs/r08_rtl_freeze.rst), one power change after the RTL of runs J and K; the frozen RTL has been placed and
globally routed (run M: setup -0.46 ps, 0 overflow) but not yet detail-routed or signed off.

## Targets and results

Runs J and K are recorded in runs/r06_first_full_pass.rst: trial RTL of 0b4847a, flow scripts of ad274cd to
5d8d3c9, 8 threads. Run J is the routed design without the ECO stage, run K the same design after it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | -6.1 ps, 45 endpoints (miss) | K |
| hold at SS, TT and FF | slack >= 0 | -1.7 ps at FF, 1 endpoint (miss); -57.4 ps before the ECO | K, J |
| register clock, scan shift | 4.0 ns, 10 ns | met in both modes at every corner | K |
| port registers within 5% of the mean arrival | 55.6 ps | 77.5 ps at SS, 217 of 1,765 (miss) | K |
| clock slew at TT | 60 ps | 33.8 ps | J |
| throughput | one matching per 12 cycles | 12 cycles (bench_slot_cycles) | bench |
| first-grant latency from sleep | 30 cycles | 25 cycles (bench_first_grant_cycles) | bench |
| placed cells | about 50,000 | 112,365 at K = 3 (miss) | K |
| SLVT share | at most 25% | 19.63% (own check, final netlist) | K |
| scan chains | at most 500 flops | 32 chains, longest 371; shift simulation of every chain passes | K |
| outline | 2.5:1 at 52% starting utilization | 313.200 x 125.280 um, 52.00% (frozen RTL: 311.850 x 124.740 um) | J, L |
| flops behind clock gates | at least 92% | 99.25% | K |
| idle and partial-load power | 15% and 40% of full load | 11.6% and 57.4% (partial misses), routed netlist with its parasitics | K |
| SRAM enabled only with an access | idle and partial runs | wrapper checks pass in every bench run | bench |
| no control output unknown after reset | four-state run | passes, from power-up with gates closed on unknown enables | K |
| static IR drop | 2.4% at the workload's power | 4.17% VDD, 4.37% VSS (miss; SRAM power overstated, see pending) | J, K |
| DRC, LVS, routing, antennas | sign-off | pass (ASAP7 has no antenna rules) | J, K |
| equivalence, gate-level simulation, crossings | sign-off | pass | J, K |
| mutants and coverage | sign-off bars | 26 of 30 and 19 of 20; lines 100%, branches 99.5% | J |

The SRAM views are typical only, so the IR drop, the total power and the timing of SRAM paths are estimates. The
power ratios are of standard-cell power alone.

## RTL freeze

Frozen at 50fc131. The frozen RTL passes the bench, coverage and mutants in CI. Synthesis and floorplan (run L):
94,803 cells, 12,573.1 um2 of scan-netlist standard cells and 6,554.2 um2 of SRAM macros, which at 52% starting
utilization give a die of 311.850 x 124.740 um (2.5:1) and a core of 305.478 x 120.420 um. Later RTL changes
need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed:

- Specification, interface and design review table (doc/). R-1 to R-11 and R-13 to R-17 pass; R-12 (IR drop)
  fails and is listed.
- Reference model (model/) and 15 directed cases (tests/cases, `make cases`).
- RTL at full size, K = 3, frozen; the self-checking bench with 12 runs, coverage (lines 100%, branches 99.5%) and
  mutants, all in CI.
- Every stage as a scripted step that saves its database: synthesis, floorplan, power grid, scan swap, global
  placement, scan stitching, placement, clock tree, global route with hold repair, detailed route, ECO, final
  (fill, netlist, parasitics, picture) and GDS; `make -f flow/flow.mk handoff` writes the abstract LEF, a Liberty
  model a corner and the pin order.
- `make signoff` runs the sign-off command and the project's own checks, and fails if either fails.

Open (signoff/pending):

- Setup and hold after the ECO's detailed route: a few picoseconds on 46 endpoints; a second ECO round has not run.
- Port-register skew on the routed clock tree (78 ps at SS against 55.6 ps); the tree is balanced on estimated
  clock wires only.
- Static IR drop (4.2% and 4.4% against 2.4%). Sign-off adds the locked SRAM power to the SRAM views' own
  Liberty power, which overstates the SRAM power 2.6 times against the requirements; the grid has not yet been
  changed for the drop.
- Partial-load power ratio (57.4% against 40%). The power change in the frozen RTL is measured at synthesis only,
  and no RTL change found so far reaches 40% with four line-rate inputs at fanout 8 (runs/r07_power_study.rst).
- Size: 112,365 placed cells against about 50,000, at the smallest allowed K.
- The frozen RTL has not been detail-routed or signed off.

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
| `make -f flow/flow.mk signoff` | every stage to GDS, then `signoff run` and the own checks on the final design |
| `make -f flow/flow.mk handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF, SDC and pin order |
| `make -f flow/flow.mk check-floorplan` | holds the stitched database to the floorplan and scan targets |
| `make own-checks` | four-state reset runs, scan structure and shift, gating and SLVT shares, outline, power ratios |
| `make other-k` | the bench and model cases at K = 4, 5 and 6 |

build/ may be a link to a cache folder; every result is rebuilt from the committed files. runs/signoff.csv is
written by `signoff run --record` (`make signoff SIGNOFF_RECORD=--record`) and holds run K's figures. `make signoff` takes
about three hours on 8 threads (detailed route and the ECO's second detailed route about 50 minutes each, the
sign-off run about an hour).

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
| doc/ | specification, interface, design review |
