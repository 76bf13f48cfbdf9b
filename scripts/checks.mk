SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/config.mk

# SPECIFICATION LIMITS
SCAN_CHAIN_COUNT = 32
SCAN_CHAIN_LIMIT = 500
GATED_SHARE_MIN = 0.92
SLVT_SHARE_MAX = 0.25
OUTLINE_ASPECT = 2.5
START_UTILIZATION = 0.52
IDLE_RATIO_MAX = 0.15
PARTIAL_RATIO_MAX = 0.40
ANNOTATED_MIN = 0.95

# DATABASE AND NETLIST
# CHECKS_STAGE=final judges the routed database, its netlist and (with CHECKS_SPEF) its parasitics.
CHECKS_DIR = build/checks
CHECKS_STAGE ?= place
CHECKS_DB ?= build/flow/$(CHECKS_STAGE).odb
CHECKS_SOURCE_NETLIST ?= $(if $(filter final,$(CHECKS_STAGE)),build/flow/final.v)
CHECKS_SPEF ?=
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800

NETLIST = $(CHECKS_DIR)/$(CHECKS_STAGE).v
CELL_MODELS = $(CHECKS_DIR)/cells.v
OPENROAD_CHECK = timeout $(CHECKS_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)
IVERILOG = timeout $(CHECKS_TIMEOUT) iverilog -g2012 -gsupported-assertions
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS = tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

OWN_CHECKS = xcheck xcheck-closed scan-chains scan-shift clock-gating slvt-share outline power-ratios
BAD_CHECKS = $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(BAD_CHECKS) FORCE

# Prints a check's result line from its log and fails unless it is a PASS.
define judge
	@line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
	if [ -z "$$line" ]; then echo "FAIL $(1): no result line in $(2)"; tail -n 5 $(2); exit 1; fi; \
	echo "$$line"; [[ "$$line" == PASS* ]]
endef

# The reverse, for a faulty input: the check must give a FAIL line.
define expect_fail
	@line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
	echo "$${line:-no result line in $(2)}"; \
	if [[ "$$line" != FAIL* ]]; then echo "$(1) did not fail on the faulty input"; exit 1; fi; \
	echo "$(1) failed on the faulty input, as it should"
endef

# AGGREGATES
# Each check prints one PASS or FAIL line with its figure and fails on a miss. Each *-bad target feeds its check a
# faulty input and fails unless the check does.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    grep -E "^PASS " $(CHECKS_DIR)/$$check.log | tail -n 1; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -E "^FAIL " $(CHECKS_DIR)/$$check.log | tail -n 1 || echo "FAIL $$check: see $(CHECKS_DIR)/$$check.log"; \
	  fi; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; [ $$failed -eq 0 ]

own-checks-bad:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for check in $(BAD_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "$$check: failed as it should"; \
	  else \
	    failed=$$((failed + 1)); echo "$$check: the check did not fail, see $(CHECKS_DIR)/$$check.log"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# NETLIST AND CELL MODELS
# The netlist is written afresh on every run and replaced only when it differs, so that the gate-level builds
# below follow real changes alone. No flow file is a prerequisite here, so no check can start the flow.
$(NETLIST): FORCE
	@mkdir -p $(CHECKS_DIR)
	test -f $(CHECKS_DB) || { echo "FAIL netlist: $(CHECKS_DB) does not exist"; exit 1; }
	if [ -n "$(CHECKS_SOURCE_NETLIST)" ]; then \
	  cp $(CHECKS_SOURCE_NETLIST) $@.tmp; \
	else \
	  echo "read_db $(CHECKS_DB); write_verilog $@.tmp" > $(CHECKS_DIR)/write_netlist.tcl; \
	  $(OPENROAD_CHECK) $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1; \
	fi
	cmp -s $@.tmp $@ || mv $@.tmp $@
	rm -f $@.tmp

# Functional models of every standard cell, read from the kit's Liberty files. Their flops update in the
# non-blocking region, so a zero-delay clock gate cannot race the data. Yosys leaves out the clock gate, whose
# model is tb/models/icg_latch.v. Taps, fill and decap cells get empty modules.
$(CELL_MODELS):
	@mkdir -p $(CHECKS_DIR)
	timeout $(CHECKS_TIMEOUT) yosys -q -p "$(foreach library,$(wildcard $(LIBERTY)/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*),read_liberty -ignore_miss_func -ignore_miss_dir $(library); ) write_verilog -noattr $@.tmp"
	grep -q "module SDFHx1_ASAP7_75t_R(" $@.tmp
	for cell in $$(grep -h -o -E "^MACRO (TAPCELL|FILLER|DECAP)\w*_(L|R|SL)$$" $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef | cut -d " " -f 2); do \
	  grep -q "^module $$cell(" $@.tmp || printf "module %s;\nendmodule\n" $$cell >> $@.tmp; \
	done
	mv $@.tmp $@

FORCE:

# 1. FOUR-STATE RESET RUN
# Icarus starts every flop and latch at X, so every clock-gate enable is unknown when the resets are first
# asserted. The kit's ICG model passes an edge from an unknown enable; the closed model passes none.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
KIT_GATE = $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CLOSED_GATE = tests/xcheck/icg_closed_on_x.v

# $(1) run name, $(2) RTL files, $(3) clock-gate model, $(4) name of the result line
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	$(IVERILOG) -o $(XCHECK_DIR)/$(1).vvp -s xcheck_tb $(2) $(SRAM_MODELS) $(3) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/$(1).build.log 2>&1
	timeout $(CHECKS_TIMEOUT) vvp -n $(XCHECK_DIR)/$(1).vvp +name=$(4) > $(XCHECK_DIR)/$(1).log 2>&1 || true
	grep -E "^(outputs first known|checked|FAIL at)" $(XCHECK_DIR)/$(1).log | head -n 8 || true
endef

xcheck:
	$(call xcheck_run,kit,$(RTL_FILES),$(KIT_GATE),xcheck)
	$(call judge,xcheck,$(XCHECK_DIR)/kit.log)

xcheck-closed:
	$(call xcheck_run,closed,$(RTL_FILES),$(CLOSED_GATE),xcheck_closed)
	$(call judge,xcheck_closed,$(XCHECK_DIR)/closed.log)

# desc_ready loses its reset.
XCHECK_BAD_READY = $(XCHECK_DIR)/no_ready_reset
xcheck-bad:
	rm -rf $(XCHECK_BAD_READY) && mkdir -p $(XCHECK_BAD_READY)
	cp $(RTL_FILES) $(XCHECK_BAD_READY)/
	sed -i 's/if (rst_early) begin/if (1'"'"'b0) begin/' $(XCHECK_BAD_READY)/mcs_ingress.sv
	grep -q "if (1'b0) begin" $(XCHECK_BAD_READY)/mcs_ingress.sv
	$(call xcheck_run,no_ready_reset,$(addprefix $(XCHECK_BAD_READY)/,$(notdir $(RTL_FILES))),$(KIT_GATE),xcheck)
	$(call expect_fail,xcheck,$(XCHECK_DIR)/no_ready_reset.log)

# The root and slice gates lose their reset force. The kit model passes this fault, since Icarus clocks the
# flops behind a gate of unknown enable; the closed model must show desc_ready unknown.
XCHECK_BAD_FORCE = $(XCHECK_DIR)/no_gate_force
xcheck-closed-bad:
	rm -rf $(XCHECK_BAD_FORCE) && mkdir -p $(XCHECK_BAD_FORCE)
	cp $(RTL_FILES) $(XCHECK_BAD_FORCE)/
	sed -i 's/ | core_pending | clock_force;/ | core_pending;/; s/{NUM_INPUTS{core_pending | clock_force}}/{NUM_INPUTS{core_pending}}/' \
	  $(XCHECK_BAD_FORCE)/snowdon_mcs.sv
	test $$(grep -c "clock_force" $(XCHECK_BAD_FORCE)/snowdon_mcs.sv) -lt $$(grep -c "clock_force" rtl/snowdon_mcs.sv)
	$(call xcheck_run,no_gate_force,$(addprefix $(XCHECK_BAD_FORCE)/,$(notdir $(RTL_FILES))),$(CLOSED_GATE),xcheck_closed)
	grep -E "unknown samples: desc_ready [1-9]" $(XCHECK_DIR)/no_gate_force.log
	$(call expect_fail,xcheck_closed,$(XCHECK_DIR)/no_gate_force.log)
	$(call xcheck_run,no_gate_force_kit,$(addprefix $(XCHECK_BAD_FORCE)/,$(notdir $(RTL_FILES))),$(KIT_GATE),xcheck)
	@echo "with the kit's gate model the same fault gives: $$(grep -E '^(PASS|FAIL) xcheck:' $(XCHECK_DIR)/no_gate_force_kit.log)"

# 2. SCAN CHAINS AND SHIFT SIMULATION
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_ENV = SCAN_CHAINS=$(SCAN_CHAIN_COUNT) SCAN_CHAIN_MAX=$(SCAN_CHAIN_LIMIT)

scan-chains: $(NETLIST)
	@mkdir -p $(SCAN_DIR)
	NETLIST=$(NETLIST) CHECK_DIR=$(SCAN_DIR) $(SCAN_ENV) $(OPENROAD_CHECK) scripts/scan_structure.tcl \
	  > $(SCAN_DIR)/structure.log 2>&1 || true
	$(call judge,scan_structure,$(SCAN_DIR)/structure.log)

# $(1) run name, $(2) netlist, $(3) chain table
define scan_run
	$(IVERILOG) -o $(SCAN_DIR)/$(1).vvp -s scan_shift_tb tb/scan_shift_tb.sv $(2) $(CELL_MODELS) tb/models/icg_latch.v \
	  $(SRAM_MODELS) > $(SCAN_DIR)/$(1).build.log 2>&1
	timeout $(CHECKS_TIMEOUT) vvp -n $(SCAN_DIR)/$(1).vvp +chains=$(3) > $(SCAN_DIR)/$(1).log 2>&1 || true
endef

scan-shift: scan-chains $(CELL_MODELS)
	$(call scan_run,shift,$(NETLIST),$(SCAN_DIR)/chains.txt)
	$(call judge,scan_shift,$(SCAN_DIR)/shift.log)

# The second flop of chain 3 takes the chain's scan input, skipping the first flop. The shift simulation runs the
# broken netlist against the chain table of the intact one.
SCAN_BAD = $(SCAN_DIR)/bad
scan-chains-bad: $(NETLIST)
	@mkdir -p $(SCAN_BAD)
	NETLIST=$(NETLIST) BAD_NETLIST=$(SCAN_BAD)/netlist.v $(OPENROAD_CHECK) scripts/break_scan_chain.tcl \
	  > $(SCAN_BAD)/break.log 2>&1
	NETLIST=$(SCAN_BAD)/netlist.v CHECK_DIR=$(SCAN_BAD) $(SCAN_ENV) $(OPENROAD_CHECK) scripts/scan_structure.tcl \
	  > $(SCAN_BAD)/structure.log 2>&1 || true
	$(call expect_fail,scan_structure,$(SCAN_BAD)/structure.log)

scan-shift-bad: scan-chains scan-chains-bad $(CELL_MODELS)
	$(call scan_run,shift_bad,$(SCAN_BAD)/netlist.v,$(SCAN_DIR)/chains.txt)
	grep -E "^chain  3:" $(SCAN_DIR)/shift_bad.log
	$(call expect_fail,scan_shift,$(SCAN_DIR)/shift_bad.log)

# 3. CLOCK-GATING SHARE
GATING_DIR = $(CHECKS_DIR)/gating

clock-gating: $(NETLIST)
	@mkdir -p $(GATING_DIR)
	NETLIST=$(NETLIST) GATED_SHARE_MIN=$(GATED_SHARE_MIN) $(OPENROAD_CHECK) scripts/clock_gating.tcl \
	  > $(GATING_DIR)/gating.log 2>&1 || true
	$(call judge,clock_gating,$(GATING_DIR)/gating.log)

# The root gate and every matcher gate replaced by buffers.
clock-gating-bad: $(NETLIST)
	@mkdir -p $(GATING_DIR)
	NETLIST=$(NETLIST) BAD_NETLIST=$(GATING_DIR)/bypassed.v $(OPENROAD_CHECK) scripts/bypass_gates.tcl \
	  > $(GATING_DIR)/bypass.log 2>&1
	NETLIST=$(GATING_DIR)/bypassed.v GATED_SHARE_MIN=$(GATED_SHARE_MIN) $(OPENROAD_CHECK) scripts/clock_gating.tcl \
	  > $(GATING_DIR)/bypassed.log 2>&1 || true
	$(call expect_fail,clock_gating,$(GATING_DIR)/bypassed.log)

# 4. SLVT SHARE
VT_DIR = $(CHECKS_DIR)/vt

slvt-share:
	@mkdir -p $(VT_DIR)
	CHECK_DB=$(CHECKS_DB) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) $(OPENROAD_CHECK) scripts/vt_share.tcl \
	  > $(VT_DIR)/vt.log 2>&1 || true
	grep -E "^cells " $(VT_DIR)/vt.log || true
	$(call judge,slvt_share,$(VT_DIR)/vt.log)

# 5,000 RVT cells moved to SLVT in a copy of the database.
slvt-share-bad:
	@mkdir -p $(VT_DIR)
	CHECK_DB=$(CHECKS_DB) BAD_DB=$(VT_DIR)/more_slvt.odb $(OPENROAD_CHECK) scripts/vt_bad_db.tcl > $(VT_DIR)/swap.log 2>&1
	CHECK_DB=$(VT_DIR)/more_slvt.odb SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) $(OPENROAD_CHECK) scripts/vt_share.tcl \
	  > $(VT_DIR)/more_slvt.log 2>&1 || true
	$(call expect_fail,slvt_share,$(VT_DIR)/more_slvt.log)

# 5. OUTLINE AND STARTING UTILIZATION
# check_floorplan.tcl judges both against the specification's values given here, whatever the flow's settings.
OUTLINE_DIR = $(CHECKS_DIR)/outline
OUTLINE_ENV = FLOORPLAN_ASPECT=$(OUTLINE_ASPECT) FLOORPLAN_UTILIZATION=$(START_UTILIZATION)

outline:
	@mkdir -p $(OUTLINE_DIR)
	$(OUTLINE_ENV) scripts/outline_check.sh $(CHECKS_DB) $(OUTLINE_DIR)/check_floorplan.log | tee $(OUTLINE_DIR)/outline.log

# A copy of the database with a 2:1 die and 20% more scan-netlist cell area on record.
outline-bad:
	@mkdir -p $(OUTLINE_DIR)
	CHECK_DB=$(CHECKS_DB) BAD_DB=$(OUTLINE_DIR)/bad.odb $(OPENROAD_CHECK) scripts/outline_bad_db.tcl \
	  > $(OUTLINE_DIR)/bad_db.log 2>&1
	if $(OUTLINE_ENV) scripts/outline_check.sh $(OUTLINE_DIR)/bad.odb $(OUTLINE_DIR)/bad_floorplan.log \
	  > $(OUTLINE_DIR)/bad.log; then cat $(OUTLINE_DIR)/bad.log; echo "outline did not fail on the faulty input"; exit 1; fi
	cat $(OUTLINE_DIR)/bad.log
	test $$(grep -cE "^FAIL +(outline|utilization) " $(OUTLINE_DIR)/bad_floorplan.log) -eq 2
	@echo "outline and utilization failed on the faulty input, as they should"

# 6. POWER RATIOS
# The bench's idle, partial and workload runs on the netlist, in Verilator with the cell models. Each run is
# simulated twice from time 0, to the start and to the end of its steady window, and the difference of the two
# activity files is the window's. The partial run's second log gives the accepted rate of each line-rate input over
# the window, printed beside the ratios; a partial run without four of them fails the check.
POWER_DIR = $(CHECKS_DIR)/power
POWER_SIM = $(POWER_DIR)/obj/power_sim
POWER_RUNS = idle partial workload

$(POWER_SIM): $(NETLIST) $(CELL_MODELS) tb/power_top.sv tb/snowdon_mcs_tb.sv rtl/mcs_pkg.sv tb/models/icg_latch.v \
  $(SRAM_MODELS)
	@mkdir -p $(POWER_DIR)
	timeout $(CHECKS_TIMEOUT) verilator --binary --timing --trace-saif -j $(CHECKS_THREADS) --threads 1 -Wno-fatal \
	  -Wno-lint -Wno-style \
	  --top-module power_top -Mdir $(POWER_DIR)/obj -o power_sim rtl/mcs_pkg.sv tb/snowdon_mcs_tb.sv tb/power_top.sv \
	  $(NETLIST) $(CELL_MODELS) tb/models/icg_latch.v $(SRAM_MODELS) > $(POWER_DIR)/build.log 2>&1

$(POWER_DIR)/%.saif: $(POWER_SIM) scripts/saif_window.py
	for stop in start end; do \
	  timeout $(CHECKS_TIMEOUT) $(POWER_SIM) +test=$* +stop=$$stop +saif=$(POWER_DIR)/$*_$$stop.saif \
	    > $(POWER_DIR)/$*_$$stop.log 2>&1; \
	  grep -E "^WINDOW $* .*bench failures 0$$" $(POWER_DIR)/$*_$$stop.log; \
	done
	python3 scripts/saif_window.py $(POWER_DIR)/$*_start.saif $(POWER_DIR)/$*_end.saif $@ power_top/bench/dut

POWER_ENV = CHECK_DB=$(CHECKS_DB) CHECK_DIR=$(POWER_DIR) SPEF=$(CHECKS_SPEF) SAIF_SCOPE=dut \
  IDLE_RATIO_MAX=$(IDLE_RATIO_MAX) PARTIAL_RATIO_MAX=$(PARTIAL_RATIO_MAX) ANNOTATED_MIN=$(ANNOTATED_MIN)

power-ratios: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).saif)
	$(POWER_ENV) SAIF_IDLE=$(POWER_DIR)/idle.saif SAIF_PARTIAL=$(POWER_DIR)/partial.saif \
	  SAIF_WORKLOAD=$(POWER_DIR)/workload.saif $(OPENROAD_CHECK) scripts/power_ratios.tcl > $(POWER_DIR)/power.log 2>&1 || true
	sed -n '/^run /,/^parasitics/p' $(POWER_DIR)/power.log
	@echo "partial window, from the partial run:"
	@grep -E "^(FIGURE partial_accepted_per_cycle_input|input [0-9]+ accepted|partial: .*copies served)" \
	  $(POWER_DIR)/partial_end.log | tee $(POWER_DIR)/partial_rates.txt || true
	@test $$(grep -c "^FIGURE partial_accepted_per_cycle_input" $(POWER_DIR)/partial_end.log) -eq 4 || \
	  { echo "FAIL power_ratios: the partial run gave no accepted rate for four inputs"; exit 1; }
	$(call judge,power_ratios,$(POWER_DIR)/power.log)

# The full-load activity given as the idle run's, which must read exactly 100%.
power-ratios-bad: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).saif)
	$(POWER_ENV) SAIF_IDLE=$(POWER_DIR)/workload.saif SAIF_PARTIAL=$(POWER_DIR)/partial.saif \
	  SAIF_WORKLOAD=$(POWER_DIR)/workload.saif $(OPENROAD_CHECK) scripts/power_ratios.tcl > $(POWER_DIR)/bad.log 2>&1 || true
	grep -E "^FAIL power_ratios: idle 100.0% " $(POWER_DIR)/bad.log
	$(call expect_fail,power_ratios,$(POWER_DIR)/bad.log)
