Run S: clean run with the hand-off views
========================================

Run S is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone at cf5f315, on 12 threads, with an empty
build folder and no stop. Two things changed from run R. ``make signoff`` now also writes the hand-off views
and copies the bump list, the sign-off power and IR reports and the power-ratio logs beside them. And the final
stage renames the four copies of slice gates 12 to 15 that gate cloning had made, because their names held a
plain slash that no module matched, so that OpenSTA reading final.spef found none of their pins:

.. code-block:: text

   [WARNING STA-1650] final.spef line 6730511, net clone_1_g_slice_gate\[12\].u_slice_gate/u_icg not found.
   (48 such warnings in run R's own power check and hand-off sessions)

   renamed clone_1_g_slice_gate\[12\].u_slice_gate/u_icg to clone_1_g_slice_gate\[12\].u_slice_gate_u_icg

On run R's database the rename took the warnings from 48 to 0. The signoff command extracts its own parasitics
and never showed them.

Every stage up to the ECO repeated run R exactly: the placement, tree, global-route and ECO logs differ only in
their times and memory figures, and the final timing report is the same file. The sign-off figures equal run
R's to the last digit, except the simulator's run time.

.. code-block:: text

   pass port_skew/func/SS/clk 0.045219 ns (at most 0.05555), g_ingress[8].u_ingress/capture_full$_SDFF_PP0_/CLK
        at 0.6649, mean 0.6196; 0 of 1768 port registers over
   pass slew/func/TT 49.151 ps (at most 60), g_residue_store[3].u_residue_store/read_data[26]$_DFF_P_/CLK
   pass drop/VDD 1.2034 % (at most 2.4), 8.42 mV at g_queue_pair[7].u_queue_pair/u_sram/u_macro
   pass drop/VSS 1.3287 % (at most 2.4), 9.3 mV at sram_clock_0
   SIGNOFF PASS snowdon_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ==================== ====================
figure                          run R (647f84d)      run S (cf5f315)
=============================== ==================== ====================
verdict                         FAIL (stale row)     PASS
setup WNS at SS                 +6.9 ps              +6.9 ps
hold WNS (FF)                   +3.8 ps              +3.8 ps
port skew at SS, TT, FF         45.2, 30.2, 28.8 ps  45.2, 30.2, 28.8 ps
clock slew at TT                49.2 ps              49.2 ps
IR drop VDD, VSS                1.20%, 1.33%         1.20%, 1.33%
placed cells, cell area         110,560, 14,739.9    110,560, 14,739.9
power ratios idle, partial      9.5%, 54.1%          9.5%, 54.1%
=============================== ==================== ====================

The command passes every check in both modes at every corner. Its notes say what it left out: the DRC deck ran
on 84 of the die's 416 windows, the RTL-to-netlist comparison rests 123 of 36,166 compare points on 20,000
random cycles instead of a proof, equivalence was compared with ``scan_en`` and ``test_mode`` at 0 only, and
timing and power of the SRAM paths rest on typical-only views, so they are estimates. The mutant draw catches
26 of 30, and its four survivors and the one of the control draw are those listed in
runs/function_bench_mutants.rst.

The own checks passed the four-state runs, scan structure and shift (32 chains, longest 372, 0 mismatches),
clock gating (99.25%), SLVT share (19.78%) and outline, and failed the power ratios, now read with every pin of
the renamed gates connected (partial 5.8635 mW against run R's 5.8594 mW, full load 10.8418 against 10.8356):

.. code-block:: text

   FAIL power_ratios: idle 9.5% (limit 15%), partial 54.1% (limit 40%) of full-load standard-cell power 10.84 mW
   own checks: 1 of 8 failed

The outline check printed the present utilization as 96.86%, because it counted the fill cells of the final
database. Since 57f0993 it leaves them out and reads 58.37% on run S's database, the figure that the signoff
command gives. Its verdict and its failure on the faulty database are unchanged.

The hand-off step wrote the abstract LEF, the three Liberty models, the pin order, GDS, netlist, SPEF, both SDC
files and the reports, and read final.spef without a warning in each of its three sessions. The clock-to-output
arc of ``grant_valid[0]`` at its smallest load reads 796.6, 584.9 and 464.0 ps in the slow, typical and fast
models.

Synthesis took 5 minutes, the stages to the tree 29, global route 16, detailed route 33, the ECO stage 38, the
final stage and GDS 5, the sign-off run 58, the own checks 21 and the hand-off views 5: 3 hours 29 minutes in
all.

The design is therefore not signed off: the command passes, and the project's own check of the partial-load
power ratio fails (runs/r07_power_study.rst gives what limits it).
