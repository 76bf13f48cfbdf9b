SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PROJECT_ROOT := $(CURDIR)
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)

NUM_CORES ?= 8
export FLOW_DIR = build/flow
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports

# yosys-abc hangs with a long TMPDIR and no terminal.
export TMPDIR = /tmp

# save_image draws without a display.
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
RTL = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SDC = constraints/func.sdc constraints/flow.sdc

.PHONY: synth synth-trial floorplan pdn power-sources scan global_place stitch place cts global_route route final \
  gds eco eco-swap eco-vt handoff handoff-reports sram-power-views signoff clock-check check-floorplan check-floorplan-bad \
  check-scan-enable check-scan-enable-bad clean-flow FORCE

# CONTENT STAMPS
# Each stage depends on build/flow/STAGE.inputs, the sha256 sums of the files that it reads. The stamp is rewritten
# only when a sum changes, so a file that is touched but not changed rebuilds nothing.
COMMON = flow/setup.tcl flow/scan_rules.tcl flow/pin_order.tcl $(SDC) /opt/signoff/sdc.tcl $(FLOW_CONFIG)
INPUTS_synth = $(RTL) design.json $(SDC) $(FLOW_CONFIG) flow/cell_count.py
INPUTS_floorplan = flow/floorplan.tcl $(COMMON)
INPUTS_pdn = flow/pdn.tcl flow/power_sources.py $(COMMON)
INPUTS_scan_swap = flow/scan_swap.tcl $(COMMON)
INPUTS_global_place = flow/global_place.tcl $(COMMON)
INPUTS_scan_stitch = flow/scan_stitch.tcl $(COMMON)
INPUTS_place = flow/place.tcl $(COMMON)
INPUTS_cts = flow/cts.tcl flow/port_clocks.tcl $(COMMON)
INPUTS_global_route = flow/global_route.tcl flow/scan_timing.tcl $(COMMON)
INPUTS_detail_route = flow/detail_route.tcl flow/scan_timing.tcl $(COMMON)
INPUTS_eco = flow/eco.tcl flow/routed_timing.tcl flow/scan_timing.tcl $(COMMON)
INPUTS_eco_swap = flow/eco_swap.tcl flow/eco_apply.tcl flow/routed_timing.tcl flow/scan_timing.tcl $(COMMON)
INPUTS_eco_vt = flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/routed_timing.tcl flow/scan_timing.tcl $(COMMON)
INPUTS_finish = flow/finish.tcl flow/routed_timing.tcl flow/scan_timing.tcl $(COMMON)

FORCE:
$(FLOW_DIR)/%.inputs: FORCE
	mkdir -p $(FLOW_DIR)
	test -n "$(INPUTS_$*)"
	sha256sum $(INPUTS_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/snowdon_mcs/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/snowdon_mcs/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	python3 flow/cell_count.py $@ $(PLATFORM_DIR)/lef | tee $(REPORTS)/synth_cells.txt

# A trial synthesis at another number of fanout classes, from a copy of the RTL.
TRIAL = $(FLOW_DIR)/trial_k$(K)
synth-trial:
	test -n "$(K)"
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)/rtl
	cp rtl/*.sv $(TRIAL)/rtl/
	sed -i 's/parameter int NUM_CLASSES = [0-9]*;/parameter int NUM_CLASSES = $(K);/' $(TRIAL)/rtl/mcs_pkg.sv
	grep -q 'NUM_CLASSES = $(K);' $(TRIAL)/rtl/mcs_pkg.sv
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(TRIAL))/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  RTL_ROOT=$(abspath $(TRIAL)) synth
	python3 flow/cell_count.py $(TRIAL)/orfs/results/asap7/snowdon_mcs/base/1_2_yosys.v $(PLATFORM_DIR)/lef \
	  | tee $(TRIAL)/synth_cells.txt

# OWN STAGES
define stage
	mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/floorplan.inputs
	$(call stage,floorplan)

pdn: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.inputs
	$(call stage,pdn)
	python3 flow/power_sources.py $(FLOW_DIR)/power_sources.toml $(SIGNOFF_TOML) --check || { rm -f $@; exit 1; }

# The sign-off configuration keeps the bump feed points inline, so a new outline needs them copied again. The
# power-grid stage fails, and leaves no database, while the committed points differ from the grid's.
SIGNOFF_TOML = signoff/snowdon_mcs.toml
power-sources: $(FLOW_DIR)/2_pdn.odb
	python3 flow/power_sources.py $(FLOW_DIR)/power_sources.toml $(SIGNOFF_TOML)
	signoff validate $(SIGNOFF_TOML)

scan: $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/scan_swap.inputs
	$(call stage,scan_swap)

global_place: $(FLOW_DIR)/3_gpl.odb
$(FLOW_DIR)/3_gpl.odb: $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/global_place.inputs
	$(call stage,global_place)

stitch: $(FLOW_DIR)/3_stitch.odb
$(FLOW_DIR)/3_stitch.odb: $(FLOW_DIR)/3_gpl.odb $(FLOW_DIR)/scan_stitch.inputs
	$(call stage,scan_stitch)

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/3_stitch.odb $(FLOW_DIR)/place.inputs
	$(call stage,place)

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts.inputs
	$(call stage,cts)

global_route: $(FLOW_DIR)/5_grt.odb
$(FLOW_DIR)/5_grt.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/global_route.inputs
	$(call stage,global_route)

route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_grt.odb $(FLOW_DIR)/detail_route.inputs
	$(call stage,detail_route)

# The ECO stage repairs the last setup and hold misses on the routed database and routes the changed nets again.
# With nothing to mend it passes the database on unchanged.
eco: $(FLOW_DIR)/5_eco.odb
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/eco.inputs
	$(call stage,eco)

# The swap stage mends the setup misses that the ECO stage's reroute leaves with same-outline SLVT cells, so no
# wire moves. One session chooses the swaps on extracted parasitics, and a second makes them on the routed database.
eco-swap: $(FLOW_DIR)/5_eco_swap.odb
$(FLOW_DIR)/5_eco_swap.odb: $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/eco_swap.inputs
	$(call stage,eco_swap)
	$(call stage,eco_apply)

# The threshold stage moves cells with slack one threshold voltage up (SLVT to LVT, LVT to RVT) for leakage, with the
# same outlines and pins, so again no wire moves. Every endpoint keeps its setup and hold slack, or 10 ps where it
# had more, at SS and FF.
eco-vt: $(FLOW_DIR)/5_eco_vt.odb
$(FLOW_DIR)/5_eco_vt.odb: $(FLOW_DIR)/5_eco_swap.odb $(FLOW_DIR)/eco_vt.inputs
	$(call stage,eco_vt)
	$(call stage,eco_vt_apply)

# The final stage fills the rows and writes the database, DEF, netlist, parasitics and layout picture, then streams
# the GDS beside the DEF.
final gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/5_eco_vt.odb $(FLOW_DIR)/finish.inputs
	$(call stage,finish)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(call stream,final)

# GDS
# KLayout finds the LEFs relative to the DEF's real folder, so the technology file is written there. The SRAMs
# have no layout of their own and stay empty cells.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(realpath $(FLOW_DIR)) --map-files
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=snowdon_mcs -rd in_def=$(FLOW_DIR)/$(1).def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(FLOW_DIR)/$(1).tmp.gds \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(LOGS)/$(1)_stream.log
	mv $(FLOW_DIR)/$(1).tmp.gds $(FLOW_DIR)/$(1).gds
endef

# HAND-OFF VIEWS
# GDS, abstract LEF, a Liberty timing model for each corner, the netlist, parasitics, constraints and pin order.
HANDOFF = $(FLOW_DIR)/handoff
handoff: $(FLOW_DIR)/final.gds flow/handoff.tcl
	mkdir -p $(HANDOFF)
	for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# SRAM VIEWS FOR POWER
# Sign-off reads these copies of the SRAM views, whose power data are taken out so that power and IR analysis count
# the requirements' SRAM figures (power.macro_mw) alone.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
SRAM_POWER_VIEWS = build/lib/fakeram_256x64.lib build/lib/fakeregfile_64x64.lib
sram-power-views: $(SRAM_POWER_VIEWS)
$(SRAM_POWER_VIEWS) &: flow/sram_power_views.py $(SRAM_LIBS)
	python3 flow/sram_power_views.py build/lib $(SRAM_LIBS)

# SIGN-OFF
# Builds whatever is out of date through the GDS, then runs every check in both modes and at every corner, and the
# project's own checks on the final database, its netlist and parasitics, and writes the hand-off views with the
# power and IR reports. Every step always runs; make fails if any failed. SIGNOFF_RECORD=--record writes the run's
# figures to runs/signoff.csv, to be committed after a change that moves them.
SIGNOFF_RECORD ?=
SIGNOFF_OUT = build/signoff/snowdon_mcs
# The own checks run beside the signoff command on OWN_CHECK_THREADS more threads, and print when it ends.
OWN_CHECK_THREADS ?= 3
signoff: $(FLOW_DIR)/final.gds $(SRAM_POWER_VIEWS)
	status=0; \
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECKS_STAGE=final \
	  CHECKS_SPEF=$(FLOW_DIR)/final.spef CHECKS_THREADS=$(OWN_CHECK_THREADS) > $(LOGS)/own_checks.log 2>&1 & \
	checks=$$!; \
	signoff run $(SIGNOFF_TOML) -j $(NUM_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/own_checks.log; \
	$(MAKE) --no-print-directory -f flow/flow.mk handoff-reports NUM_CORES=$(NUM_CORES) > $(LOGS)/handoff.log 2>&1 \
	  || { status=1; echo "FAIL handoff: see $(LOGS)/handoff.log"; }; \
	tail -n 1 $(LOGS)/signoff.log; grep -h '^own checks:' $(LOGS)/own_checks.log || { status=1; echo "own checks: no result line"; }; \
	exit $$status

# The bump positions, the power and IR reports of the last sign-off run and the own power-ratio check, with the
# partial run's accepted rates, go with the views.
handoff-reports: handoff
	mkdir -p $(HANDOFF)/reports
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF)/reports/signoff_report.json
	cp $(SIGNOFF_OUT)/power/instances.tsv $(HANDOFF)/reports/power_instances.tsv
	for rail in VDD VSS; do \
	  cp $(SIGNOFF_OUT)/ir/$$rail.log $(HANDOFF)/reports/ir_$$rail.log; \
	  cp $(SIGNOFF_OUT)/ir/$$rail.voltage.csv $(HANDOFF)/reports/ir_$$rail.voltage.csv; \
	done
	cp $(REPORTS)/bumps.txt $(HANDOFF)/reports/
	cp build/checks/power/power.log $(HANDOFF)/reports/power_ratios.log
	cp build/checks/power/partial_rates.txt $(HANDOFF)/reports/
	for run in idle partial workload; do cp build/checks/power/power_$$run.txt $(HANDOFF)/reports/; done
	ls -l $(HANDOFF)/reports

# HAND-OFF CHECKS
# Both read the views of any finished flow folder (FLOW_DIR=...) and write only into its handoff_checks folder.
HANDOFF_CHECKS = $(FLOW_DIR)/handoff_checks
HANDOFF_CORNERS = slow typical fast
CHECK_THREADS ?= 2
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
.PHONY: handoff-arcs handoff-arcs-bad lef-readback lef-readback-bad

# The netlist side takes a few minutes a corner and is kept until its inputs change; make -j2 runs two corners
# at once. The model side is read again at every run.
$(HANDOFF_CHECKS)/arcs_%_netlist.txt: $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(HANDOFF)/func_model_%.sdc \
  scripts/handoff_arcs.tcl
	mkdir -p $(HANDOFF_CHECKS)
	ARCS_CORNER=$* ARCS_VIEW=netlist $(HANDOFF_OPENROAD) scripts/handoff_arcs.tcl > $(HANDOFF_CHECKS)/arcs_$*_netlist.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_CHECKS)/arcs_$*_netlist.log || tail -n 5 $(HANDOFF_CHECKS)/arcs_$*_netlist.log; exit 1; }

handoff-arcs: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/arcs_$(corner)_netlist.txt)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_CHECKS)/arcs_$$corner.txt; \
	  ARCS_CORNER=$$corner ARCS_VIEW=model $(HANDOFF_OPENROAD) scripts/handoff_arcs.tcl \
	    > $(HANDOFF_CHECKS)/arcs_$$corner.log 2>&1 || status=1; \
	  cat $(HANDOFF_CHECKS)/arcs_$$corner.txt 2>/dev/null || true; \
	  grep -E '^(PASS|FAIL) handoff_arcs' $(HANDOFF_CHECKS)/arcs_$$corner.log \
	    || { status=1; echo "FAIL handoff_arcs $$corner: no result line in $(HANDOFF_CHECKS)/arcs_$$corner.log"; }; \
	  echo; \
	done; \
	exit $$status

# The check must fail on a slow model with the setup arc of desc_data[0] removed and on one with the rising
# clock-to-output of grant_valid[0] scaled by 1.05.
handoff-arcs-bad: $(HANDOFF_CHECKS)/arcs_slow_netlist.txt
	mkdir -p $(HANDOFF_CHECKS)/bad
	for fault in remove scale; do \
	  log=$(HANDOFF_CHECKS)/bad/arcs_slow_$$fault.log; \
	  if ARCS_BREAK=$$fault ARCS_CORNER=slow ARCS_VIEW=model $(HANDOFF_OPENROAD) scripts/handoff_arcs.tcl > $$log 2>&1; then \
	    echo "handoff_arcs passed a model with the fault $$fault"; exit 1; fi; \
	  grep '^FAIL handoff_arcs' $$log; \
	done
	echo "handoff_arcs failed on both faulty models, as it should"

lef-readback:
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_OPENROAD) scripts/lef_readback.tcl 2>&1 | tee $(HANDOFF_CHECKS)/lef_readback.log
	grep -q '^PASS lef_readback' $(HANDOFF_CHECKS)/lef_readback.log

# The check must fail on a pin list with desc_data[0] moved by one database unit and on a LEF with that pin on M5.
lef-readback-bad:
	mkdir -p $(HANDOFF_CHECKS)/bad
	for fault in pin_order layer; do \
	  log=$(HANDOFF_CHECKS)/bad/lef_readback_$$fault.log; \
	  if LEF_BREAK=$$fault $(HANDOFF_OPENROAD) scripts/lef_readback.tcl > $$log 2>&1; then \
	    echo "lef_readback passed the fault $$fault"; exit 1; fi; \
	  grep -E '^FAIL|^     desc_data' $$log; \
	done
	echo "lef_readback failed on both faulty inputs, as it should"

# PORT REGISTERS AND CLOCK SLEW
# One session a corner, as sign-off reads them.
CLOCK_DB ?= 4_cts.odb
clock-check:
	for corner in slow typical fast; do \
	  CHECK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) $(OPENROAD) flow/clock_check.tcl > $(LOGS)/clock_$$corner.log 2>&1; \
	done
	cat $(REPORTS)/clock_slow.txt $(REPORTS)/clock_typical.txt $(REPORTS)/clock_fast.txt

# TIMING BY MODE
REPORT_DB ?= place.odb
timing-%:
	REPORT_MODE=$* REPORT_DB=$(REPORT_DB) $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_$*.log

# FLOORPLAN AND SCAN CHECK
CHECK_DB ?= $(FLOW_DIR)/3_stitch.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one south pin moved and on settings with a signal layer above M7.
BAD = $(FLOW_DIR)/bad
check-floorplan-bad: $(CHECK_DB)
	mkdir -p $(BAD)
	if CHECK_BREAK=pin CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/pin_moved.log 2>&1; then \
	  echo "check_floorplan passed a database with a moved pin"; exit 1; fi
	grep FAIL $(BAD)/pin_moved.log
	if MAX_ROUTING_LAYER=M8 CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/layer.log 2>&1; then \
	  echo "check_floorplan passed settings with M8 for signals"; exit 1; fi
	grep FAIL $(BAD)/layer.log
	echo "check_floorplan failed on both bad inputs, as it should"

# SCAN ENABLE TIMING
# Mode shift must time scan_en into every SE pin. The check must fail on that mode with scan_en held constant.
check-scan-enable: $(CHECK_DB)
	SHIFT_SDC=constraints/shift.sdc CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/scan_enable_timing.tcl

check-scan-enable-bad: $(CHECK_DB)
	mkdir -p $(BAD)
	cp constraints/shift.sdc $(BAD)/shift_scan_en_constant.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(BAD)/shift_scan_en_constant.sdc
	if SHIFT_SDC=$(BAD)/shift_scan_en_constant.sdc CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/scan_enable_timing.tcl \
	  > $(BAD)/scan_en_constant.log 2>&1; then echo "scan_enable_timing passed with scan_en constant"; exit 1; fi
	grep FAIL $(BAD)/scan_en_constant.log
	echo "scan_enable_timing failed with scan_en constant, as it should"

clean-flow:
	rm -rf $(FLOW_DIR)
