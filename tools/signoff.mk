ifndef SYNTH_SCRIPT
include tools/tools.mk
endif

# The sign-off runs and the project's own scripts on both levels, outside CI
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff
OWN_DIR ?= $(BUILD)/signoff/own
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_TIMEOUT ?= 1800
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Each step of make signoff, in order. A step runs even when an earlier one
# has failed, and fails where its inputs are missing.
SIGNOFF_STEPS = layout run-partition handoff views run-top flat-timing clock-trees idle-power ir-drop-sum utilization \
	slvt-share reset-x power-cycle scan-shift

# Stages of both levels to GDS, in order. The first one that the flow does
# not have stops the layout step.
SIGNOFF_STAGES = sw-gpl sw-spares sw-place sw-cts sw-grt sw-route sw-final sw-eco sw-views \
	top-gpl top-spares top-place top-cts top-grt top-route top-final top-eco
FINAL_GDS = $(LEVEL_ROOT)/naiad_sw/final/naiad_sw.gds $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.gds

# the levels as the sign-off runs export them
FLAT_TOP_DIR ?= $(SIGNOFF_OUT)/$(SIGNOFF_QPE)
FLAT_BLOCK_DIR ?= $(SIGNOFF_OUT)/$(SIGNOFF_SW)
FLAT_CLOCKS ?= propagated
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=naiad_qpe FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	FLAT_BLOCK=naiad_sw FLAT_BLOCK_DIR=$(FLAT_BLOCK_DIR) FLAT_BLOCK_INSTANCE=u_sw \
	FLAT_SDC_DIR=$(CURDIR)/constraints FLAT_CLOCKS=$(FLAT_CLOCKS)
FLAT_RUN = timeout $(SIGNOFF_TIMEOUT) $(PNR) -no_init -threads $(SIGNOFF_THREADS) -exit

.PHONY: signoff-slvt-share signoff-layout signoff-run-partition signoff-run-top signoff-flat-timing signoff-clock-trees \
	signoff-idle-power signoff-ir-drop-sum signoff-utilization signoff-reset-x signoff-power-cycle \
	signoff-scan-shift flat-preview

signoff-layout:
	@for stage in $(SIGNOFF_STAGES); do \
		if ! grep -qE "^$$stage:" $(MAKEFILE_LIST); then \
			echo "layout: FAIL: the flow has no stage $$stage, so the levels are not built to GDS"; exit 1; fi; \
		$(MAKE) --no-print-directory $$stage || { echo "layout: FAIL at $$stage"; exit 1; }; \
	done
	@for gds in $(FINAL_GDS); do test -f $$gds || { echo "layout: FAIL: no $$gds"; exit 1; }; done
	@echo "layout: PASS"

# $(1) level; only SIGNOFF PASS passes
define signoff_run
	@rm -f $(OWN_DIR)/$(1).verdict
	@mkdir -p $(OWN_DIR)
	set -o pipefail; $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
		| tee $(OWN_DIR)/$(1).verdict
	@grep -q "^SIGNOFF PASS" $(OWN_DIR)/$(1).verdict || { echo "$(1): not signed off"; exit 1; }
endef

signoff-run-partition:
	$(call signoff_run,$(SIGNOFF_SW))

signoff-run-top:
	$(call signoff_run,$(SIGNOFF_QPE))

# every mode of the top at the slow and the fast corner
signoff-flat-timing:
	@mkdir -p $(OWN_DIR)/flat_timing
	@failed=0; for mode in func sw_off shift; do for corner in SS FF; do \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(OWN_DIR)/flat_timing \
			$(FLAT_RUN) scripts/flat_timing.tcl > $(OWN_DIR)/flat_timing/$$mode.$$corner.log 2>&1 || failed=1; \
		grep -E "^(flat|flat_timing):|^Error" $(OWN_DIR)/flat_timing/$$mode.$$corner.log \
			|| echo "flat_timing: $$mode $$corner FAIL: no result, log $(OWN_DIR)/flat_timing/$$mode.$$corner.log"; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; echo "flat_timing: PASS"

signoff-clock-trees:
	@mkdir -p $(OWN_DIR)/clock_trees
	@failed=0; for mode in func shift; do for corner in SS FF; do \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(OWN_DIR)/clock_trees \
			$(FLAT_RUN) scripts/clock_trees.tcl > $(OWN_DIR)/clock_trees/$$mode.$$corner.log 2>&1 || failed=1; \
		grep -E "^(flat|clock_trees):|^Error" $(OWN_DIR)/clock_trees/$$mode.$$corner.log \
			|| echo "clock_trees: $$mode $$corner FAIL: no result, log $(OWN_DIR)/clock_trees/$$mode.$$corner.log"; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "clock_trees: FAIL"; exit 1; fi; echo "clock_trees: PASS"

# Idle activity comes from the reset run of both final netlists: from VDD_SW
# up to the first APB access no packet is sent. Power is taken at the typical
# corner, as for the workload.
IDLE_DIR = $(OWN_DIR)/idle_power
IDLE_FILES = $(CHECK_BENCHES)/reset_x/reset_x_tb.sv $(FLAT_TOP_DIR)/layout/final.v $(FLAT_BLOCK_DIR)/layout/final.v \
	$(SRAM_MODELS) $(CELL_MODELS)
IDLE_REPORTS ?= $(SIGNOFF_OUT)/$(SIGNOFF_QPE)/report.json $(SIGNOFF_OUT)/$(SIGNOFF_SW)/report.json

signoff-idle-power: $(CELL_MODELS)
	@rm -rf $(IDLE_DIR)
	@mkdir -p $(IDLE_DIR)
	@for file in $(IDLE_FILES); do test -f $$file || { echo "idle_power: FAIL: missing $$file"; exit 1; }; done
	@printf '%s\n' $(IDLE_FILES) > $(IDLE_DIR)/files.f
	timeout $(SIGNOFF_TIMEOUT) $(SIM_RUN) -nospecify -vcd $(IDLE_DIR)/idle.vcd -f $(IDLE_DIR)/files.f \
		--top reset_x_tb > $(IDLE_DIR)/sim.log 2>&1 \
		|| { tail -20 $(IDLE_DIR)/sim.log; echo "idle_power: FAIL: the reset run fails"; exit 1; }
	@grep -q "^CHECK PASS" $(IDLE_DIR)/sim.log || { tail -20 $(IDLE_DIR)/sim.log; echo "idle_power: FAIL: the reset run did not pass"; exit 1; }
	$(PYTHON) scripts/idle_power.py window $(IDLE_DIR)/idle.vcd $(IDLE_DIR)/window.txt
	$(FLAT_ENV) FLAT_CORNER=TT FLAT_WORK=$(IDLE_DIR) IDLE_VCD=$(IDLE_DIR)/idle.vcd IDLE_WINDOW=$(IDLE_DIR)/window.txt \
		IDLE_SCOPE=reset_x_tb/dut $(FLAT_RUN) scripts/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1 \
		|| { tail -20 $(IDLE_DIR)/power.log; echo "idle_power: FAIL: no idle power"; exit 1; }
	@grep -E "^(flat|idle_power):" $(IDLE_DIR)/power.log
	$(PYTHON) scripts/idle_power.py compare $(IDLE_DIR)/idle_power.txt $(IDLE_REPORTS)

signoff-ir-drop-sum:
	$(PYTHON) scripts/ir_drop_sum.py --level naiad_qpe=$(SIGNOFF_OUT)/$(SIGNOFF_QPE)/report.json \
		--level naiad_sw=$(SIGNOFF_OUT)/$(SIGNOFF_SW)/report.json \
		--rail VDD_AO=naiad_qpe --rail VDD_SW=naiad_qpe,naiad_sw --rail VSS=naiad_qpe,naiad_sw

# the floorplan rules, utilization and the spare cells among them, on the final layouts
FINAL_SW_DEF = $(LEVEL_ROOT)/naiad_sw/final/naiad_sw.def
FINAL_QPE_DEF = $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.def
FINAL_SW_LEF = $(LEVEL_ROOT)/naiad_sw/views/naiad_sw.lef

signoff-utilization:
	@failed=0; \
	for file in $(FINAL_SW_DEF) $(FINAL_QPE_DEF) $(FINAL_SW_LEF); do \
		test -f $$file || { echo "utilization: FAIL: missing $$file"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --level naiad_sw --def $(FINAL_SW_DEF) \
		--settings flow/common.mk flow/naiad_sw/config.mk $(BUILD)/floorplan/naiad_sw.mk \
		--sizes $(BUILD)/floorplan/sizes.tcl --spares flow/spares.mk \
		--spare-places $(call results,naiad_sw)/3_3_spares.txt --lef $(check_lefs)
	$(PYTHON) scripts/check_floorplan.py --level naiad_qpe --def $(FINAL_QPE_DEF) \
		--settings flow/common.mk flow/naiad_qpe/config.mk $(BUILD)/floorplan/naiad_qpe.mk \
		--sizes $(BUILD)/floorplan/sizes.tcl --spares flow/spares.mk \
		--spare-places $(call results,naiad_qpe)/3_3_spares.txt --lef $(check_lefs) $(FINAL_SW_LEF)

# the SLVT share of both final netlists, at most 35% of the cells
signoff-slvt-share:
	@failed=0; for pair in naiad_sw:$(SIGNOFF_SW) naiad_qpe:$(SIGNOFF_QPE); do \
		level=$${pair%%:*}; \
		netlist=$(SIGNOFF_OUT)/$${pair#*:}/layout/final.v; \
		if [ ! -f $$netlist ]; then echo "slvt_share: FAIL: missing $$netlist"; failed=1; continue; fi; \
		NETLIST=$$netlist TOP=$$level PLATFORM_DIR=$(PLATFORM_DIR) timeout $(SIGNOFF_TIMEOUT) sta -no_init -exit \
			scripts/slvt_share.tcl > $(OWN_DIR)/slvt_share.$$level.log 2>&1 || failed=1; \
		grep "^slvt_share:" $(OWN_DIR)/slvt_share.$$level.log \
			|| { echo "slvt_share: $$level FAIL: no result, log $(OWN_DIR)/slvt_share.$$level.log"; failed=1; }; \
	done; test $$failed -eq 0

# the simulation checks on the netlists that sign-off judged
SIGNOFF_CHECKS = CHECK_DIR=$(OWN_DIR)/checks CHECK_SOURCE=netlist \
	SW_NETLIST=$(FLAT_BLOCK_DIR)/layout/final.v QPE_NETLIST=$(FLAT_TOP_DIR)/layout/final.v \
	RESET_X_BENCH=$(CHECK_BENCHES)/reset_x/reset_x_tb.sv POWER_CYCLE_BENCH=$(CHECK_BENCHES)/power_cycle/power_cycle_tb.sv

signoff-reset-x:
	@for file in $(FLAT_BLOCK_DIR)/layout/final.v $(FLAT_TOP_DIR)/layout/final.v; do \
		test -f $$file || { echo "reset_x: FAIL: missing $$file"; exit 1; }; done
	$(MAKE) --no-print-directory check-reset-x $(SIGNOFF_CHECKS)

signoff-power-cycle:
	@for file in $(FLAT_BLOCK_DIR)/layout/final.v $(FLAT_TOP_DIR)/layout/final.v; do \
		test -f $$file || { echo "power_cycle: FAIL: missing $$file"; exit 1; }; done
	$(MAKE) --no-print-directory check-power-cycle $(SIGNOFF_CHECKS)

# The partition's final DEF lies beside its abstract, which the top's netlist needs.
SIGNOFF_SCAN_SW_DEF = $(SW_FINAL_RESULTS)/6_final.def
SIGNOFF_SCAN_QPE_DEF = $(QPE_FINAL_RESULTS)/6_final.def

signoff-scan-shift:
	@for file in $(SIGNOFF_SCAN_SW_DEF) $(SIGNOFF_SCAN_QPE_DEF); do \
		test -f $$file || { echo "scan_shift: FAIL: missing $$file"; exit 1; }; done
	$(MAKE) --no-print-directory check-scan-shift CHECK_DIR=$(OWN_DIR)/checks \
		SCAN_SW_DEF=$(SIGNOFF_SCAN_SW_DEF) SCAN_QPE_DEF=$(SIGNOFF_SCAN_QPE_DEF)

# Before both sign-off runs exist, the same scripts run on each level's
# latest layout with wire estimates and ideal clocks. Nothing here signs off.
PREVIEW_DIR ?= $(BUILD)/signoff/preview
latest_def = $(firstword $(wildcard $(BUILD)/$(1)/results/asap7/$(1)/eco/6_final.def \
	$(addprefix $(BUILD)/$(1)/results/asap7/$(1)/base/,6_final.def 5_1_grt.def 3_place.def)))
PREVIEW_SW_DEF ?= $(call latest_def,naiad_sw)
PREVIEW_QPE_DEF ?= $(call latest_def,naiad_qpe)
PREVIEW_SW_LEF ?= $(BUILD)/naiad_sw/views/naiad_sw.lef

# $(1) level, $(2) DEF, $(3) extra LEF files
define level_estimate
	@test -n "$(2)" || { echo "flat-preview: FAIL: no placed or routed DEF of $(1)"; exit 1; }
	@rm -rf $(PREVIEW_DIR)/$(1)
	@mkdir -p $(PREVIEW_DIR)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(2) EXTRA_LEFS="$(3)" LAYER_RC=$(CURDIR)/flow/scripts/layer_rc.tcl \
		OUT=$(PREVIEW_DIR)/$(1) $(FLAT_RUN) scripts/level_estimate.tcl > $(PREVIEW_DIR)/$(1).log 2>&1 \
		|| { tail -10 $(PREVIEW_DIR)/$(1).log; echo "flat-preview: FAIL: no estimate of $(1)"; exit 1; }
	@grep "^level_estimate:" $(PREVIEW_DIR)/$(1).log
endef

flat-preview:
	$(call level_estimate,naiad_sw,$(PREVIEW_SW_DEF))
	$(call level_estimate,naiad_qpe,$(PREVIEW_QPE_DEF),$(PREVIEW_SW_LEF))
	@failed=0; for step in flat-timing clock-trees idle-power; do \
		$(MAKE) --no-print-directory signoff-$$step OWN_DIR=$(PREVIEW_DIR)/own FLAT_CLOCKS=ideal \
			FLAT_TOP_DIR=$(PREVIEW_DIR)/naiad_qpe FLAT_BLOCK_DIR=$(PREVIEW_DIR)/naiad_sw || failed=1; \
	done; test $$failed -eq 0
