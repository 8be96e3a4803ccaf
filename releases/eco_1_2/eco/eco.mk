# Release 1.2 is an ECO on release 1.1. The frozen sources stay as they are,
# and the patches below are applied to a copy of them under the build folder.
# A patch that does not apply stops the build. Files that come out the same as
# before keep their dates, so that only what a patch changed is made again.
ECO_DIR = $(BUILD)/eco
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch eco/generator.patch eco/checks.patch
ECO_BASE = rtl model tb tests/gen_cases.py tests/reset_x tests/power_cycle

.PHONY: eco-sources

eco-sources:
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	@tar -cf - $(ECO_BASE) | tar -xf - -C $(ECO_DIR)/src.new
	@for patch in $(ECO_PATCHES); do \
		test -f $$patch || { echo "eco-sources: FAIL: missing $$patch"; exit 1; }; \
		patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(ECO_DIR)/src.new < $$patch \
			|| { echo "eco-sources: FAIL: $$patch does not apply to the frozen sources"; exit 1; }; \
		echo "eco-sources: applied $$patch"; \
	done
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new

# filler area near the cones that the patches change, on release 1.1's final
# databases
ECO_SITES_SW = {g_show.*word..4[23]} {g_info.*first..[234]} {front_context..10[6-8][0-9]} {u_tx.info_head}
ECO_SITES_QPE = {u_apb.*} {_2933_$$} {_2948_$$}

.PHONY: eco-sites

eco-sites:
	set -o pipefail; ECO_SITES_DB=$(call results,naiad_sw)/../eco/6_final.odb ECO_SITES_PATTERNS='$(ECO_SITES_SW)' \
		$(PNR) -no_init -exit scripts/eco_sites.tcl 2>&1 | grep "^eco_sites"
	set -o pipefail; ECO_SITES_DB=$(call results,naiad_qpe)/../eco/6_final.odb ECO_SITES_PATTERNS='$(ECO_SITES_QPE)' \
		$(PNR) -no_init -exit scripts/eco_sites.tcl 2>&1 | grep "^eco_sites"

# The own checks of the clock gates, on the patched RTL and bench: the idle
# clock check and the clock phase check, with the flags run beside the runs
# that release 1.1 takes. The patched model's own tests, and a comparison of
# the committed cases with what the patched generator writes, run first.
ECO_RTL_FILES = $(ECO_SRC)/rtl/qpe_pkg.sv $(filter-out $(ECO_SRC)/rtl/qpe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_CHECK_DIR ?= $(ECO_DIR)/checks

.PHONY: eco-checks

eco-checks: eco-sources
	$(PYTHON) $(ECO_SRC)/model/test_qpe_model.py
	@rm -rf $(ECO_CHECK_DIR)/cases
	@mkdir -p $(ECO_CHECK_DIR)/cases
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py $(ECO_CHECK_DIR)/cases > $(ECO_CHECK_DIR)/cases.log
	@diff -r -x README $(ECO_CHECK_DIR)/cases tests/cases/eco > $(ECO_CHECK_DIR)/cases.diff \
		|| { head -5 $(ECO_CHECK_DIR)/cases.diff; echo "eco-checks: FAIL: tests/cases/eco is not what its generator writes"; exit 1; }
	@echo "eco-checks: tests/cases/eco is what its generator writes"
	$(MAKE) --no-print-directory check-idle-clocks check-clock-phase CHECK_DIR=$(ECO_CHECK_DIR) \
		RTL_FILES="$(ECO_RTL_FILES)" TOP_BENCH=$(ECO_SRC)/tb/naiad_qpe_tb.sv \
		IDLE_CLOCK_RUNS="workload latency alternate rfc9001 misses backpressure flags" \
		CLOCK_PHASE_RUNS="workload latency alternate rfc9001 reinstall keyupdate misses backpressure apbtraffic power flags"
