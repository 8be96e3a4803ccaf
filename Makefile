# naiad-qpe build entry points

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

SIGNOFF_SW = naiad_sw
SIGNOFF_QPE = naiad_qpe
LEVEL_ROOT = $(BUILD)
SW_FINAL_RESULTS = $(BUILD)/naiad_sw/results/asap7/naiad_sw/eco
QPE_FINAL_RESULTS = $(BUILD)/naiad_qpe/results/asap7/naiad_qpe/eco
CHECK_BENCHES = tests
SW_FINAL_STAGE = eco
QPE_FINAL_STAGE = eco
SW_VIEWS_STAGE = views

.PHONY: all model-test unit-bench cases cases-check bench early signoff release slvt-share clean

all: ci

include tools/tools.mk
include tools/checks.mk
include tools/ci.mk
include flow/flow.mk
include model/model.mk
include tools/signoff.mk
include flow/handoff.mk
include releases/releases.mk

model-test:
	$(PYTHON) model/test_qpe_model.py

unit-bench:
	OUT=$(BUILD)/unit tb/unit/run.sh

cases:
	$(PYTHON) tests/gen_cases.py

# the committed cases are what their generator writes
CASES_CHECK_DIR ?= $(BUILD)/cases_check

cases-check:
	@rm -rf $(CASES_CHECK_DIR)
	@mkdir -p $(CASES_CHECK_DIR)
	$(PYTHON) tests/gen_cases.py $(CASES_CHECK_DIR) > $(CASES_CHECK_DIR).log
	@diff -r $(CASES_CHECK_DIR) tests/cases/top > $(CASES_CHECK_DIR).diff \
		|| { head -5 $(CASES_CHECK_DIR).diff; echo "cases-check: FAIL: tests/cases/top is not what its generator writes"; exit 1; }
	@echo "cases-check: tests/cases/top is what its generator writes"

bench:
	$(SIGNOFF) run signoff/naiad_qpe.toml --only lock,design,bench --out build/signoff/bench_qpe

# the placed partition and the synthesized top
PLACED_SW_DEF = $(call results,naiad_sw)/3_place.def

early: synth
	$(MAKE) ci-place
	$(SIGNOFF) run signoff/naiad_sw.toml --early $(PLACED_SW_DEF) --out build/signoff/early_sw
	$(SIGNOFF) run signoff/naiad_qpe.toml --early $(QPE_NETLIST) --out build/signoff/early_qpe

slvt-share: synth
	NETLIST=$(SW_NETLIST) TOP=naiad_sw sta -no_init -exit scripts/slvt_share.tcl
	NETLIST=$(QPE_NETLIST) TOP=naiad_qpe sta -no_init -exit scripts/slvt_share.tcl

clean:
	rm -rf build/ci build/signoff

# Both levels to GDS, the sign-off runs and the project's own scripts, outside
# CI. Every step runs, and the target fails if any step has failed.
signoff:
	@mkdir -p $(OWN_DIR)/logs
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		log=$(OWN_DIR)/logs/$$step.log; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory signoff-$$step < /dev/null > $$log 2>&1; then result=pass; \
		else result=fail; failed="$$failed $$step"; fi; \
		echo "signoff $$step: $$result in $$(( $$(date +%s) - start )) s, log $$log"; \
		tail -n 12 $$log | sed 's/^/    /'; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# A release: make signoff with sign-off's release bars, which run every check
# and leave nothing open, in one clean checkout that stays at one commit. The
# runs compare their figures with the committed runs/signoff.csv, and the top's
# run reads the partition's report.
RELEASE_DIR = $(LEVEL_ROOT)/release

release:
	@git diff --quiet HEAD || { echo "release: FAIL: the checkout has changes"; exit 1; }
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@git rev-parse HEAD > $(RELEASE_DIR)/commit
	@echo "release: commit $$(cat $(RELEASE_DIR)/commit)"
	@failed=""; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release < /dev/null > $(RELEASE_DIR)/signoff.log 2>&1; then result=pass; \
	else result=fail; failed="$$failed signoff"; fi; \
	grep -E "^signoff( [a-z0-9-]+: | failed:|: every)|^SIGNOFF|^FAIL|^PASS  record" $(RELEASE_DIR)/signoff.log; \
	echo "release signoff: $$result in $$(( $$(date +%s) - start )) s, log $(RELEASE_DIR)/signoff.log"; \
	for level in $(SIGNOFF_SW) $(SIGNOFF_QPE); do \
		mkdir -p $(RELEASE_DIR)/signoff_$$level; \
		cp $(SIGNOFF_OUT)/$$level/report.json $(RELEASE_DIR)/signoff_$$level/ || failed="$$failed report-$$level"; \
		grep -q '"release": true' $(SIGNOFF_OUT)/$$level/report.json || failed="$$failed release-$$level"; \
	done; \
	if [ "$$(git rev-parse HEAD)" != "$$(cat $(RELEASE_DIR)/commit)" ] || ! git diff --quiet HEAD; then \
		failed="$$failed checkout"; echo "release: FAIL: the checkout moved or changed during the run"; fi; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi; \
	echo "release: commit $$(cat $(RELEASE_DIR)/commit) passed make signoff with the release bars at both levels"

# Continuous integration
# Every step runs even when another has failed, so that one landing shows all
# that fails. A step whose inputs come from a failed step fails without running.
CI_DIR = $(BUILD)/ci
CI_JOBS ?= 10
CI_FUNCTION_CORES ?= 4
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_EARLY_CORES ?= 4
CI_STEPS = model unit-bench function-top function-partition synthesis layout \
	equiv early-partition early-top slvt-share

# $(1) step, $(2) steps whose results it takes, $(3) command, which must hold no
# bare comma
define ci_step
	@mkdir -p $(CI_DIR)/logs $(CI_DIR)/status
	@rm -f $(CI_DIR)/status/$(1)
	@start=$$(date +%s); \
	missing=""; \
	for step in $(2); do [ "$$(cat $(CI_DIR)/status/$$step 2>/dev/null)" = pass ] || missing="$$missing $$step"; done; \
	if [ -n "$$missing" ]; then \
		echo "not run, because these steps failed:$$missing" > $(CI_DIR)/logs/$(1).log; result=fail; \
	elif ( $(3) ) < /dev/null > $(CI_DIR)/logs/$(1).log 2>&1; then \
		result=pass; \
	else \
		result=fail; \
	fi; \
	echo $$result > $(CI_DIR)/status/$(1); \
	echo "ci $(1): $$result in $$(( $$(date +%s) - start )) s, log $(CI_DIR)/logs/$(1).log"; \
	if [ $$result = fail ]; then tail -n 40 $(CI_DIR)/logs/$(1).log | sed 's/^/    /'; fi
endef

.PHONY: ci ci-steps ci-summary $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)/status
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(addprefix ci-,$(CI_STEPS))
	@$(MAKE) --no-print-directory ci-summary

ci-steps:
	@echo $(CI_STEPS)

ci-summary:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ "$$(cat $(CI_DIR)/status/$$step 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci failed: $$step"; fi; \
	done; \
	echo "ci: $$passed of $$((passed + failed)) steps passed"; \
	test $$failed -eq 0

ci-model:
	$(call ci_step,model,,$(MAKE) model-test)

# unit benches, the committed cases against their generator, the top bench's
# reserved-bit and context queue cases, and its clock checks, all on RTL
ci-unit-bench:
	$(call ci_step,unit-bench,,status=0; OUT=$(CI_DIR)/unit tb/unit/run.sh || status=1; \
		$(MAKE) --no-print-directory cases-check CASES_CHECK_DIR=$(CI_DIR)/cases_check || status=1; \
		$(MAKE) --no-print-directory check-reserved CHECK_DIR=$(CI_DIR)/checks || status=1; \
		$(MAKE) --no-print-directory check-pipeline-cases CHECK_DIR=$(CI_DIR)/checks || status=1; \
		$(MAKE) --no-print-directory check-idle-clocks CHECK_DIR=$(CI_DIR)/checks || status=1; \
		$(MAKE) --no-print-directory check-clock-phase CHECK_DIR=$(CI_DIR)/checks || status=1; exit $$status)

# bench, mutants and the design description of each level
ci-function-top:
	$(call ci_step,function-top,,$(SIGNOFF) run signoff/naiad_qpe.toml --only $(CI_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_CORES) --out $(CI_DIR)/function_qpe)

ci-function-partition:
	$(call ci_step,function-partition,,$(SIGNOFF) run signoff/naiad_sw.toml --only $(CI_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_CORES) --out $(CI_DIR)/function_sw)

ci-synthesis:
	$(call ci_step,synthesis,,$(MAKE) synth)

# the partition through placement, with the landing checks and the floorplan check
ci-layout: ci-synthesis
	$(call ci_step,layout,synthesis,$(MAKE) ci-place)

ci-equiv: ci-layout
	$(call ci_step,equiv,layout,$(MAKE) equiv-sw)

ci-early-partition: ci-layout
	$(call ci_step,early-partition,layout,$(SIGNOFF) run signoff/naiad_sw.toml --early $(PLACED_SW_DEF) \
		-j $(CI_EARLY_CORES) --out $(CI_DIR)/early_sw)

ci-early-top: ci-synthesis
	$(call ci_step,early-top,synthesis,$(SIGNOFF) run signoff/naiad_qpe.toml --early $(QPE_NETLIST) \
		-j $(CI_EARLY_CORES) --out $(CI_DIR)/early_qpe)

ci-slvt-share: ci-synthesis
	$(call ci_step,slvt-share,synthesis,$(MAKE) slvt-share)
