ifndef SYNTH_SCRIPT
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECK_DIR ?= $(BUILD)/checks
CHECK_SEED ?= 1
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
RESET_X_BENCH ?= tests/reset_x/reset_x_tb.sv
POWER_CYCLE_BENCH ?= tests/power_cycle/power_cycle_tb.sv
TOP_BENCH ?= tb/naiad_qpe_tb.sv

# netlists when both levels have been synthesized, else the RTL
CHECK_SOURCE ?= auto
SW_NETLIST ?= $(SW_SYNTH_DIR)/naiad_sw.synth.v
QPE_NETLIST ?= $(QPE_SYNTH_DIR)/naiad_qpe.synth.v
ifeq ($(CHECK_SOURCE),auto)
override CHECK_SOURCE := $(if $(and $(wildcard $(SW_NETLIST)),$(wildcard $(QPE_NETLIST))),netlist,rtl)
endif

SRAM_MODELS = sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v
KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
CELL_MODELS = $(CHECK_DIR)/cells/asap7_cells.v
RTL_SIM_FILES = $(RTL_FILES) $(SRAM_MODELS) sim/ICGx1_ASAP7_75t_R.v
NETLIST_SIM_FILES = $(QPE_NETLIST) $(SW_NETLIST) $(SRAM_MODELS) $(CELL_MODELS)
DESIGN_SIM_FILES = $(if $(filter netlist,$(CHECK_SOURCE)),$(NETLIST_SIM_FILES),$(RTL_SIM_FILES))
NETLIST_SIM_FLAGS = $(if $(filter netlist,$(CHECK_SOURCE)),-nospecify)

SIM_RUN = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED)

.PHONY: checks check-reset-x check-power-cycle check-scan-shift check-idle-clocks check-cells check-reserved \
	check-pipeline-cases check-clock-phase

checks: check-reset-x check-power-cycle check-scan-shift check-idle-clocks check-reserved check-pipeline-cases \
	check-clock-phase

# The kit models only the RVT cells. The LVT and SLVT cells share their
# functions, so run-time copies are made under the other names.
check-cells: $(CELL_MODELS)

$(CELL_MODELS): $(KIT_CELLS) tools/checks.mk
	@test -n "$(KIT_CELLS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $(KIT_CELLS) > $@.tmp
	for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELLS) >> $@.tmp; done
	mv $@.tmp $@

# $(1) run name, $(2) bench top, $(3) files, $(4) extra arguments
define run_bench
	@mkdir -p $(CHECK_DIR)/$(1)
	@for file in $(3); do test -f $$file || { echo "$(1): missing $$file"; exit 1; }; done
	@printf '%s\n' $(3) > $(CHECK_DIR)/$(1)/files.f
	@cd $(CURDIR) && timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(4) -f $(CHECK_DIR)/$(1)/files.f \
		--top $(2) > $(CHECK_DIR)/$(1)/sim.log 2>&1; \
		status=$$?; \
		tail -25 $(CHECK_DIR)/$(1)/sim.log; \
		if [ $$status -ne 0 ]; then echo "$(1): FAIL (exit $$status, log $(CHECK_DIR)/$(1)/sim.log)"; exit 1; fi; \
		if ! grep -q "^CHECK PASS" $(CHECK_DIR)/$(1)/sim.log; then echo "$(1): FAIL (no pass line)"; exit 1; fi; \
		echo "$(1): PASS"
endef

define source_note
	@echo "$(1): simulating the $(CHECK_SOURCE) of both levels, seed $(CHECK_SEED)"
	@if [ $(CHECK_SOURCE) = netlist ]; then \
		for file in $(RTL_FILES); do \
			if [ $$file -nt $(SW_NETLIST) ] || [ $$file -nt $(QPE_NETLIST) ]; then \
				echo "$(1): note: $$file is newer than a netlist"; break; fi; done; fi
endef

check-reset-x: $(if $(filter netlist,$(CHECK_SOURCE)),$(CELL_MODELS))
	$(call source_note,reset_x)
	$(call run_bench,reset_x,reset_x_tb,$(RESET_X_BENCH) $(DESIGN_SIM_FILES),$(NETLIST_SIM_FLAGS))

check-power-cycle: $(if $(filter netlist,$(CHECK_SOURCE)),$(CELL_MODELS))
	@for file in plan contexts ingress egress reads; do test -f tests/cases/power_cycle/$$file.hex \
		|| { echo "power_cycle: missing tests/cases/power_cycle/$$file.hex"; exit 1; }; done
	$(call source_note,power_cycle)
	$(call run_bench,power_cycle,power_cycle_tb,$(POWER_CYCLE_BENCH) $(DESIGN_SIM_FILES),$(NETLIST_SIM_FLAGS))

# The chains are stitched into the placed layout, so the shift is simulated on
# netlists written from each level's latest DEF, with chains traced from
# scan_in to scan_out. Until the top is stitched its chains 12 to 15 stay
# unchecked and the rule fails after shifting chains 0 to 11 through the
# synthesized top.
SCAN_DIR = $(CHECK_DIR)/scan_shift
stitched_def = $(firstword $(wildcard $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.def $(BUILD)/$(1)/results/asap7/$(1)/base/3_place.def))
SCAN_SW_DEF ?= $(call stitched_def,naiad_sw)
SCAN_QPE_DEF ?= $(call stitched_def,naiad_qpe)
SCAN_QPE_NETLIST = $(if $(SCAN_QPE_DEF),$(SCAN_DIR)/naiad_qpe.stitched.v,$(QPE_NETLIST))
SCAN_SIM_FILES = tests/scan_shift/scan_shift_tb.sv $(SCAN_QPE_NETLIST) $(SCAN_DIR)/naiad_sw.stitched.v \
	$(SRAM_MODELS) $(CELL_MODELS)

# $(1) level, $(2) DEF, $(3) first chain, $(4) chain count, $(5) extra LEF files
define stitched_netlist
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$(2) NETLIST=$(SCAN_DIR)/$(1).stitched.v EXTRA_LEFS="$(5)" \
		timeout $(CHECK_TIMEOUT) $(PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/def_to_verilog.tcl \
		> $(SCAN_DIR)/$(1).netlist.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/$(1).netlist.log; echo "scan_shift: FAIL: no netlist written from $(2)"; exit 1; }
	$(PYTHON) tests/scan_shift/trace_chains.py $(SCAN_DIR)/$(1).stitched.v $(1) $(3) $(4) $(SCAN_DIR)/$(1).chains \
		|| { echo "scan_shift: FAIL: chains of $(1) broken in the netlist"; exit 1; }
endef

check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/*.chains $(SCAN_DIR)/*.stitched.v
	@test -n "$(SCAN_SW_DEF)" || { echo "scan_shift: FAIL: no stitched netlist of naiad_sw (no placed DEF under $(BUILD)/naiad_sw/results)"; exit 1; }
	@echo "scan_shift: naiad_sw from $(SCAN_SW_DEF)"
	$(call stitched_netlist,naiad_sw,$(SCAN_SW_DEF),0,12)
	@if [ -n "$(SCAN_QPE_DEF)" ]; then echo "scan_shift: naiad_qpe from $(SCAN_QPE_DEF)"; else \
		echo "scan_shift: no stitched netlist of naiad_qpe, chains 0 to 11 shifted through $(QPE_NETLIST)"; fi
	$(if $(SCAN_QPE_DEF),$(call stitched_netlist,naiad_qpe,$(SCAN_QPE_DEF),12,4,$(dir $(SCAN_SW_DEF))naiad_sw.lef))
	cat $(SCAN_DIR)/*.chains > $(SCAN_DIR)/chains.txt
	$(call run_bench,scan_shift,scan_shift_tb,$(SCAN_SIM_FILES),-nospecify +chains=$(SCAN_DIR)/chains.txt)
	@test -n "$(SCAN_QPE_DEF)" || { echo "scan_shift: FAIL: no stitched netlist of naiad_qpe, chains 12 to 15 unchecked"; exit 1; }

# The top bench with its idle clock check, whose monitors are bound into the
# clock gate cells and so stay out of sign-off's bench. RTL only.
IDLE_CLOCK_DIR = $(CHECK_DIR)/idle_clocks
IDLE_CLOCK_RUNS ?= workload latency alternate rfc9001 misses backpressure flags

check-idle-clocks:
	@mkdir -p $(IDLE_CLOCK_DIR)
	@printf '%s\n' $(RTL_SIM_FILES) $(TOP_BENCH) > $(IDLE_CLOCK_DIR)/files.f
	@failed=""; \
	for run in $(IDLE_CLOCK_RUNS); do \
		log=$(IDLE_CLOCK_DIR)/$$run.log; \
		timeout $(CHECK_TIMEOUT) $(SIM_RUN) +define+IDLE_CLOCK_CHECK -f $(IDLE_CLOCK_DIR)/files.f \
			--top naiad_qpe_tb +test=$$run > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "idle clock check after [1-9]" $$log; then \
			echo "idle_clocks $$run: PASS"; \
		else \
			echo "idle_clocks $$run: FAIL (exit $$status, log $$log)"; grep -m 5 "ERROR" $$log; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed"

# The top bench with a monitor bound into every clock gate cell that requires
# each rising edge of a gated clock to come with clk_core at 1, so that a gate
# fed from an inverted clock fails in a zero-delay simulation. The monitor is a
# file of its own, compiled beside the unchanged bench. RTL only; the resets run
# is left out, since it drives test_mode, which gives the gates scan_clk.
CLOCK_PHASE_DIR = $(CHECK_DIR)/clock_phase
CLOCK_PHASE_RUNS ?= workload latency alternate rfc9001 reinstall keyupdate misses backpressure apbtraffic power flags
CLOCK_PHASE_MONITOR ?= tests/clock_phase/clock_phase_check.sv

check-clock-phase:
	@mkdir -p $(CLOCK_PHASE_DIR)
	@for file in $(RTL_SIM_FILES) $(CLOCK_PHASE_MONITOR) $(TOP_BENCH); do test -f $$file \
		|| { echo "clock_phase: missing $$file"; exit 1; }; done
	@printf '%s\n' $(RTL_SIM_FILES) $(CLOCK_PHASE_MONITOR) $(TOP_BENCH) > $(CLOCK_PHASE_DIR)/files.f
	@failed=""; \
	for run in $(CLOCK_PHASE_RUNS); do \
		log=$(CLOCK_PHASE_DIR)/$$run.log; \
		timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f $(CLOCK_PHASE_DIR)/files.f --top naiad_qpe_tb +test=$$run > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^clock phase: PASS: [1-9]" $$log; then \
			echo "clock_phase $$run: $$(grep -m 1 '^clock phase: PASS' $$log)"; \
		else \
			echo "clock_phase $$run: FAIL (exit $$status, log $$log)"; grep -m 5 "clock phase: \|ERROR" $$log; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed"

# The top bench's latency run on generated packets whose first byte carries the
# reserved bits, on RTL. The bench reads its cases below its working folder, so
# it runs in the case folder with every source given by its full path.
RESERVED_DIR = $(abspath $(CHECK_DIR)/reserved)
RESERVED_CASES = $(RESERVED_DIR)/tests/cases/top/latency

check-reserved:
	@rm -rf $(RESERVED_DIR)
	@mkdir -p $(RESERVED_DIR)
	$(PYTHON) tests/reserved/gen_reserved.py $(RESERVED_DIR)/tests/cases/top
	@for file in plan contexts packets ingress egress; do test -s $(RESERVED_CASES)/$$file.hex \
		|| { echo "reserved: FAIL: missing $(RESERVED_CASES)/$$file.hex"; exit 1; }; done
	@for file in $(RTL_SIM_FILES) tb/naiad_qpe_tb.sv; do test -f $$file \
		|| { echo "reserved: FAIL: missing $$file"; exit 1; }; done
	@printf '%s\n' $(abspath $(RTL_SIM_FILES) tb/naiad_qpe_tb.sv) > $(RESERVED_DIR)/files.f
	@cd $(RESERVED_DIR) && timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f files.f --top naiad_qpe_tb +test=latency \
		> sim.log 2>&1; \
		status=$$?; \
		packets=$$(grep -vc '^//' $(RESERVED_CASES)/packets.hex); \
		grep "^ERROR" sim.log | head -10; \
		grep -E "^(BENCH|FIGURE|latency: [0-9]+ packets out)" sim.log; \
		if [ $$status -ne 0 ]; then echo "reserved: FAIL (exit $$status, log $(RESERVED_DIR)/sim.log)"; exit 1; fi; \
		if ! grep -q "^BENCH PASS" sim.log; then echo "reserved: FAIL (no pass line)"; exit 1; fi; \
		if ! grep -q "^latency: $$packets packets out" sim.log; then \
			echo "reserved: FAIL (not all of $$packets packets out)"; exit 1; fi; \
		echo "reserved: PASS ($$packets packets)"

# The top bench's reinstall and backpressure runs on generated cases that hold packets in each stage of the
# context queue and stall the egress, on RTL. Each set (set:run) is a case folder of its own and runs in that
# folder, like the reserved-bit cases.
PIPELINE_DIR = $(abspath $(CHECK_DIR)/pipeline)
PIPELINE_SETS = front_middle:reinstall back_full:reinstall stall:reinstall random_ready:backpressure

check-pipeline-cases:
	@rm -rf $(PIPELINE_DIR)
	@mkdir -p $(PIPELINE_DIR)
	$(PYTHON) tests/pipeline/gen_pipeline.py $(PIPELINE_DIR)
	@for file in $(RTL_SIM_FILES) tb/naiad_qpe_tb.sv; do test -f $$file \
		|| { echo "pipeline: FAIL: missing $$file"; exit 1; }; done
	@printf '%s\n' $(abspath $(RTL_SIM_FILES) tb/naiad_qpe_tb.sv) > $(PIPELINE_DIR)/files.f
	@failed=""; \
	for entry in $(PIPELINE_SETS); do \
		set=$${entry%%:*}; run=$${entry#*:}; \
		folder=$(PIPELINE_DIR)/$$set; \
		cases=$$folder/tests/cases/top/$$run; \
		missing=""; \
		for file in plan contexts packets ingress egress reads; do \
			test -s $$cases/$$file.hex || missing="$$missing $$file.hex"; done; \
		if [ -n "$$missing" ]; then \
			echo "pipeline $$set: FAIL (missing$$missing in $$cases)"; failed="$$failed $$set"; continue; fi; \
		packets=$$(grep -vc '^//' $$cases/packets.hex); \
		log=$$folder/sim.log; \
		(cd $$folder && timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f $(PIPELINE_DIR)/files.f --top naiad_qpe_tb \
			+test=$$run > $$log 2>&1); \
		status=$$?; \
		grep "^ERROR" $$log | head -10; \
		if [ $$status -ne 0 ]; then \
			echo "pipeline $$set: FAIL (exit $$status, log $$log)"; failed="$$failed $$set"; \
		elif ! grep -q "^BENCH PASS" $$log; then \
			echo "pipeline $$set: FAIL (no pass line, log $$log)"; failed="$$failed $$set"; \
		elif ! grep -q "^$$run: $$packets packets out" $$log; then \
			echo "pipeline $$set: FAIL (not all of $$packets packets out, log $$log)"; failed="$$failed $$set"; \
		else \
			echo "pipeline $$set: PASS ($$run run, $$packets packets)"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "pipeline: FAIL:$$failed"; exit 1; }; \
	echo "pipeline: PASS"
