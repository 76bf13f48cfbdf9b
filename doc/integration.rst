Snowdon-MCS integration notes
=============================

``snowdon_mcs`` is hardened as one flat block with its own clock trees and its own power grid up to M9. The top
places it with its long south edge against the buffer manager and feeds it from bumps directly above it. These
notes give what the top needs beyond the port behaviour of the interface note. The views are those of release
1.4, from run AR (runs/r23_partial_load_clock_power.rst): ``make signoff`` on 12 threads with the stage inputs of
70b76d1, whose sign-off run passed with the locked limits compared and wrote the record. Release 1.4 has release
1.0's outline and pins and release 1.3's RTL and constraints; its clock tree, hold buffers and threshold voltages
differ from release 1.3's, and with them the power, the hold margin, the clock arrivals and the Liberty arcs given
here. The block is not signed off, because the
project's own partial-load power check fails (README).

``make -f flow/flow.mk handoff-arcs lef-readback`` sets each corner's Liberty model beside the routed netlist with
its parasitics and reads the abstract back, on any finished build. On run AR's views the input checks agree to
0.01 ps, and the clock-to-output arcs of the model are 0.8 to 1.9 ps faster than the netlist's (under 1%; run AQ:
0.8 to 1.8 ps), the register port's outputs the most, because the model holds each port wire as a lumped
capacitance and leaves out part of its RC delay, which grows with the wire's resistance (about 1 kohm on reg_ack).
Allow that much at the top: setup at the block's outputs may be up to 1.9 ps worse, and hold that much better,
than the model gives.

Hand-off views
--------------

``make signoff`` writes the views into build/flow/handoff/ after the sign-off run and the own checks.
``make -f flow/flow.mk handoff-reports`` writes them again from an existing final database and sign-off run.

============================== ==================================================================================
file                           contents
============================== ==================================================================================
final.gds                      layout; the 12 SRAMs are empty cells, because the kit's SRAM views have no layout
snowdon_mcs.lef                abstract: outline, signal pins, VDD and VSS, obstructions on every used layer
snowdon_mcs_slow.lib           timing model at SS, 0.63 V, 100 C
snowdon_mcs_typical.lib        timing model at TT, 0.70 V, 25 C
snowdon_mcs_fast.lib           timing model at FF, 0.77 V, 0 C
final.v, final.spef            netlist with scan, and its extracted parasitics
func.sdc, shift.sdc            the block's constraints for the two modes
func_model_CORNER.sdc          the constraints each model was written from
pin_order.txt                  every pin with its edge, layer and centre
reports/                       bumps, sign-off report, power per instance, IR logs and maps, power-ratio runs
                               with the partial run's accepted rates
============================== ==================================================================================

The outline is frozen at 311.850 x 124.740 um, with the core from (3.186, 2.160) to (308.664, 122.580) um. The
floorplan stage places it from these fixed figures, so a later run of the flow keeps it.

Each model is written in an OpenROAD session with only its own corner loaded, so the fast model carries fast
delays (``grant_valid[0]`` clock-to-output in run AR at a 6.84 fF load: 952, 676 and 517 ps at SS, TT and FF). The
models are written from the functional constraints without ``set_driving_cell``, because the top's own driver
would otherwise be counted twice.

Clocks
------

``clk`` and ``clk_reg`` enter on the west edge and drive the block's own trees. The models carry the insertion
delay in their arcs, so the top balances its tree to the block's clock pins.

============ ======== ======== ========
clock        SS       TT       FF
============ ======== ======== ========
clk          771 ps   551 ps   427 ps
clk_reg      156 ps   111 ps    87 ps
============ ======== ======== ========

The table gives the mean arrival at the block's registers in run AR, as sign-off's reference registers give it
(release 1.3: clk 708, 515 and 407 ps). Port budgets count from that mean, and every port register lies within 41.6
ps of it at SS, 42.4 ps at TT and 41.9 ps at FF (the specification's limit is 55.6 ps). The timing of the SRAM paths
rests on the kit's typical-only SRAM views with a 10% derate, so it is an estimate.

Pins and layers
---------------

- South edge: 1,696 pins on M5 and M7 in the buffer manager's order, per port from west to east: descriptor,
  grant, backpressure, crossbar select. Each port takes about 19.5 um of the edge.
- West edge: register port, clocks, resets, ``scan_en``, ``test_mode`` and the 32 scan chains, on M4 and M6.
- The block routes signals on M1 to M7 and its grid on M1, M2 and M5 to M9. The top routes no signal over it.
- The ports are timed with a BUFx4_ASAP7_75t_R driver and a 5 fF load, as for the abutted buffer manager.

Power
-----

VDD and VSS form one domain. The grid ends in an M8 and M9 mesh, and bumps on a 50 um grid stand over the die,
VDD and VSS alternating, with one row along the middle of the SRAM row (18 bumps, listed in
reports/bumps.txt). Each bump's 20 um pad feeds the mesh where its net's M9 straps cross the M8 straps under it,
and sign-off uses exactly those crossings as its sources.

============================== ===================================================================
item                           run AR, typical corner, workload activity
============================== ===================================================================
total power                    33.68 mW (estimate; release 1.3: 34.35 mW)
SRAMs                          24.8 mW, from the specification's 2.5 mW and 1.2 mW an SRAM (estimate)
standard cells                 8.91 mW at full load, 50.7% of it at partial load and 6.3% idle
                               (release 1.3: 9.53 mW, 53.3% and 7.3%)
static IR drop                 1.20% on VDD, 1.20% on VSS (estimate; release 1.3: 1.20% and 1.33%)
============================== ===================================================================

Scaled to 1.25 times full-load power, the block's own drop is about 1.50% (run AR), against the specification's 3%.
Drops of the levels add, so the bumps, the package and anything between them and the block's pads have at most the
remaining 1.5% at that power.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional operation. In mode ``shift`` both clocks run at 100 MHz and
the scan ports are timed with 30% of the period each way for the tester. ``test_mode`` is held at 1 for the whole
test session. ``scan_en`` is timed from ``clk`` in the same way, so it must reach the block's pin within 3 ns of a
``clk`` edge, and it may change only while ``clk_reg`` stands, since sign-off holds the SE pins of the ``clk_reg``
chain at 1. With that 3 ns, run AR's worst setup path from ``scan_en`` in mode ``shift`` has +5.10 ns of
slack at SS (run AQ: +5.11 ns), so ``scan_en`` settles at the SE pins of the ``clk`` chains
within about 4.9 ns of the ``clk`` edge at which it leaves the tester; hold in that mode has at least +9.8 ps at
FF, the mode's worst over all endpoints. The Liberty models are written in mode ``func`` and carry no scan timing. The 32 chains hold 31 chains of ``clk``
flops (at most 374 flops each in run AR) and one of the 66 ``clk_reg`` flops. Each SDFHx1 passes its bit inverted,
so a bit leaves a chain inverted when the chain has an odd number of inversions: in run W only chain 30
(build/checks/scan/chains.txt lists every chain). The four synchronizer first stages and the four reset
synchronizer flops are not scanned.

Known limits
------------

- The partial-load power ratio is 50.7% against the specification's 40% (release 1.3: 53.3%), and the
  placed-cell count is more than twice the planned figure (README).
- The worst hold slack inside the block is +9.8 ps at FF (run AR; release 1.3: +14.1 ps), below the 12 ps that the
  flow aims to keep for this run. The Liberty models hold no
  internal paths, and a different clock slew or parasitics at the ``clk`` pin move these paths, so the top must
  check them in a flat run with the block's netlist and SPEF. The margin is kept for that run, which can read hold
  inside a block a few ps worse than the block's own sign-off.
