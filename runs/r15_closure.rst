Frozen outline, size plan and power workloads
=============================================

None of this changes the RTL or run X's layout. The flow change is in 2d8ccb3.

Frozen outline
--------------

The floorplan stage used to derive the die and core from the scan netlist's area on every run, so an ECO patch,
a tool update or a later netlist could move an outline that the top has already placed. It now places the outline
frozen with the RTL from ``FLOORPLAN_DIE`` and ``FLOORPLAN_CORE`` in flow/config.mk, and stops if a core edge is
off the site or row grid or outside the die. The derivation stays in the specification's Floorplan section.

Run Y is the changed floorplan stage alone, on 12 threads, on run X's synthesized netlist. It gives run X's
database bit for bit, so run X's layout stands for the changed stage:

========================== ================================
database                   md5
========================== ================================
run X, 2_floorplan.odb     7b1a562f65e2c709db1e55ae4fd71ec1
run Y, 2_floorplan.odb     7b1a562f65e2c709db1e55ae4fd71ec1
========================== ================================

The floorplan report is the same line for line. With the core's west edge moved to 3.200 um, the stage stops::

  Error: floorplan.tcl, 56 core west edge at 3.200 um is not on the 0.054 um grid

The own outline check now also holds the die to the frozen figures, and it reports the present netlist's starting
utilization in the frozen core. On run X's final database and on its faulty 2:1 copy (``make outline
outline-bad``)::

  PASS outline: outline die 311.850 x 124.740 um, 2.5000:1 against 2.5:1, equal to the frozen 311.850 x 124.740 um;
    utilization 52.00% for the present netlist in the frozen core against 52% (now 58.87% with taps and repair,
    without fill)
  FAIL outline: outline die 311.850 x 155.925 um, 2.0000:1 against 2.5:1, not the frozen 311.850 x 124.740 um;
    utilization 58.83% for the present netlist in the frozen core against 52% (now 58.87% with taps and repair,
    without fill)

The locked limits now hold ``die_area_um2`` between 38,900.1 and 38,900.2 um2 as a goal. We copied them into
signoff/ and ran ``signoff run signoff/snowdon_mcs.toml --only lock,design,bench,size,placement,goals -j 4 --out
build/signoff/goals_x`` at 2d8ccb3 on run X's final database, GDS and netlist::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 50 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  placement    4 of 4 items passed, 75 s
  PASS  bench        16 of 16 items passed, 153 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... die_area_um2=38900 core_area_um2=36786 cell_area_um2=14923

The goal items read ``die_area_um2/min`` 38900 (at least 38900) and ``die_area_um2/max`` 38900 (at most 38900),
from the measured 38,900.169 um2. The verdict of this partial run is SIGNOFF PARTIAL, as every partial run's is.
The full sign-off with the goal is the release run.

Size plan
---------

At K = 3, the smallest K allowed, the frozen RTL synthesizes to 94,803 cells and places as 113,067 (run X),
against the requirements' estimate of about 50,000. The specification's Units table gives the synthesized cells
by unit and now also the placed cells by origin, and its Budgets row carries about 113,000. scripts/cell_breakdown.tcl
reads the origin from the names that the tools give the cells they add. On run X's databases:

============================== ========= ========
origin                         placement final
============================== ========= ========
synthesized logic              74,316    74,430
flops                          11,593    11,593
clock gates                    340       344
hold buffers                   0         11,133
design and timing repair       6,297     12,144
clock tree and port clocks     0         3,359
scan port buffers              64        64
placed cells                   92,610    113,067
============================== ========= ========

The repair buffers at the final stage are 6,011 wire, 4,162 slew, 1,080 input, 673 output, 117 rebuffer and 101
clone cells. The synthesized netlist's 8,595 buffers are taken out at global placement. Taps (6,152) and fill are
not counted, as in the sign-off figure ``placed_cells``. The placed_cells row has left signoff/pending.

Power workloads
---------------

The specification's Power workloads section now states the three runs, with their inputs, offered rate, fanout
and window. The partial run prints the accepted rate of each of its inputs over its window, with the copies
served per slot and the descriptors held in the queues, and the power check prints these lines with the ratios
and copies them into the hand-off reports (partial_rates.txt). A partial run that gives fewer than four rates
fails the check.

Figures from the power bench built on the RTL at 2d8ccb3 (Verilator, the same bench, windows and seeds as the
netlist runs, which are cycle-exact to it). The release run gives them on the routed netlist:

======================== ============== ======================== ======================================
run                      inputs         accepted in the window   copies served a slot, queue backlog
======================== ============== ======================== ======================================
idle                     none           none                     0.00, 0 to 0 descriptors
partial load             0, 5, 10, 15   150 in 2,760 cycles each 12.41, 23 to 265 descriptors
                                        (100.2% of line rate)
full load                all 16         saturated                15.38, 351 to 1,176 descriptors
======================== ============== ======================== ======================================

So the four partial-load inputs do run at line rate over the window. At fanout 8 they offer 20.8 copies a slot,
and the scheduler serves 12.4 of them, so their queues grow by 242 descriptors through the window and the matcher,
queue pairs and residue stores work near full load. This is the cause of the partial ratio's miss already in
signoff/pending. It stays there with its best figure, 54.1% in runs W and X.

The guard on the rate lines was run by hand on the idle run's log, which has none::

  idle.log: FAIL power_ratios: the partial run gave no accepted rate for four inputs

Not done here: the power check on the routed netlist with the new lines, which the release run runs.
