# hand-off views of the top
# They are written from the final files of both levels alone. The rules only
# test that those files exist and belong to one ECO run, and never start a
# layout stage.

HANDOFF_DIR = $(LEVEL_ROOT)/handoff/naiad_qpe
HANDOFF_WORK = $(LEVEL_ROOT)/handoff/work
HANDOFF_MODES = func sw_off shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_RUN = timeout $(HANDOFF_TIMEOUT) $(PNR) -no_init -threads $(HANDOFF_THREADS) -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

HANDOFF_TOP_ECO = $(QPE_FINAL_RESULTS)
HANDOFF_SW_ECO = $(SW_FINAL_RESULTS)
HANDOFF_BUMPS = $(BUILD)/naiad_qpe/results/asap7/naiad_qpe/base/bumps.csv
HANDOFF_SW_VIEWS = $(LEVEL_ROOT)/naiad_sw/views
HANDOFF_INPUTS = $(HANDOFF_TOP_ECO)/6_final.odb $(HANDOFF_TOP_ECO)/6_final.spef $(HANDOFF_TOP_ECO)/6_final.def \
	$(HANDOFF_SW_ECO)/6_final.odb $(HANDOFF_SW_ECO)/6_final.spef $(HANDOFF_SW_ECO)/6_final.def \
	$(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.gds $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.def $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.v \
	$(LEVEL_ROOT)/naiad_sw/final/naiad_sw.def $(LEVEL_ROOT)/naiad_sw/final/naiad_sw.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SW_VIEWS)/naiad_sw_$(corner).lib) $(HANDOFF_BUMPS) \
	$(call stamp,naiad_qpe,floorplan) $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE)) $(call stamp,naiad_sw,$(SW_FINAL_STAGE)) \
	$(call stamp,naiad_sw,$(SW_VIEWS_STAGE))

.PHONY: handoff handoff-inputs handoff-files handoff-abstract handoff-models handoff-sdc handoff-manifest \
	check-views signoff-handoff signoff-views

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "handoff: FAIL: missing $$file"; missing=1; }; done; \
	test $$missing -eq 0
	@cmp -s $(HANDOFF_TOP_ECO)/6_final.def $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.def \
		|| { echo "handoff: FAIL: the top's final DEF is not that of its ECO database"; exit 1; }
	@cmp -s $(HANDOFF_SW_ECO)/6_final.def $(LEVEL_ROOT)/naiad_sw/final/naiad_sw.def \
		|| { echo "handoff: FAIL: the partition's final DEF is not that of its ECO database"; exit 1; }

handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-abstract
	$(MAKE) --no-print-directory handoff-models
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-manifest

# layout, netlists, parasitics and power intent
# The kit has one set of extraction rules, so every corner takes the flow's
# final extraction.
handoff-files:
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds netlist spef upf power) $(HANDOFF_WORK)
	cp $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.gds $(HANDOFF_DIR)/gds/naiad_qpe.gds
	$(PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/gds/naiad_qpe.gds --output $(HANDOFF_WORK)/empty_cells.tsv
	cp $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.v $(LEVEL_ROOT)/naiad_sw/final/naiad_sw.v $(HANDOFF_DIR)/netlist/
	HANDOFF_DB=$(HANDOFF_TOP_ECO)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/naiad_qpe.pg.v \
		$(HANDOFF_RUN) flow/scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/naiad_qpe.pg.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/naiad_qpe.pg.log; echo "handoff: FAIL: no netlist with supplies of naiad_qpe"; exit 1; }
	HANDOFF_DB=$(HANDOFF_SW_ECO)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/naiad_sw.pg.v \
		$(HANDOFF_RUN) flow/scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/naiad_sw.pg.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/naiad_sw.pg.log; echo "handoff: FAIL: no netlist with supplies of naiad_sw"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TOP_ECO)/6_final.spef $(HANDOFF_DIR)/spef/naiad_qpe_$$corner.spef && \
		cp $(HANDOFF_SW_ECO)/6_final.spef $(HANDOFF_DIR)/spef/naiad_sw_$$corner.spef || exit 1; \
	done
	cp upf/naiad_qpe.upf $(HANDOFF_DIR)/upf/naiad_qpe.upf
	cp $(HANDOFF_BUMPS) $(HANDOFF_DIR)/power/naiad_qpe_bumps.csv
	@mkdir -p $(HANDOFF_DIR)/spares
	$(PYTHON) scripts/check_floorplan.py --level naiad_sw --def $(LEVEL_ROOT)/naiad_sw/final/naiad_sw.def \
		--settings flow/common.mk flow/naiad_sw/config.mk $(BUILD)/floorplan/naiad_sw.mk \
		--sizes $(BUILD)/floorplan/sizes.tcl --spares flow/spares.mk --spares-only \
		--list $(HANDOFF_DIR)/spares/naiad_sw_spares.csv --lef $(check_lefs)
	$(PYTHON) scripts/check_floorplan.py --level naiad_qpe --def $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.def \
		--settings flow/common.mk flow/naiad_qpe/config.mk $(BUILD)/floorplan/naiad_qpe.mk \
		--sizes $(BUILD)/floorplan/sizes.tcl --spares flow/spares.mk --spares-only \
		--list $(HANDOFF_DIR)/spares/naiad_qpe_spares.csv --lef $(check_lefs) $(HANDOFF_SW_VIEWS)/naiad_sw.lef

handoff-abstract:
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_TOP_ECO)/6_final.odb HANDOFF_WORK=$(HANDOFF_WORK) \
		$(HANDOFF_RUN) flow/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/abstract.log; echo "handoff: FAIL: no abstract"; exit 1; }
	@grep "^handoff_abstract:" $(HANDOFF_WORK)/abstract.log
	$(PYTHON) scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/naiad_qpe.abstract.lef \
		--supplies $(HANDOFF_WORK)/naiad_qpe.supplies.tsv --output $(HANDOFF_DIR)/lef/naiad_qpe.lef

# One session for each mode and corner, because with several corners loaded
# every model takes the slow corner's delays.
handoff-models:
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_WORK)/models
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_WORK)/models/$$mode.$$corner.log; \
		PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_TOP_ECO)/6_final.odb \
			HANDOFF_SPEF=$(HANDOFF_DIR)/spef/naiad_qpe_$$corner.spef \
			HANDOFF_PARTITION_LIB=$(HANDOFF_SW_VIEWS)/naiad_sw_$$corner.lib \
			HANDOFF_SDC=$(CURDIR)/constraints/naiad_qpe.$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_WORK=$(HANDOFF_WORK)/models HANDOFF_LIB=$(HANDOFF_DIR)/lib/naiad_qpe_$${mode}_$$corner.lib \
			$(HANDOFF_RUN) flow/scripts/handoff_model.tcl > $$log 2>&1 || failed=1; \
		grep -E "^handoff_model:|^Error" $$log || { echo "handoff_model: $$mode $$corner FAIL: no result, log $$log"; failed=1; }; \
	done; done; test $$failed -eq 0

handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)/sdc
	@for mode in $(HANDOFF_MODES); do \
		$(PYTHON) scripts/handoff_sdc.py --constraints constraints --mode $$mode --part boundary \
			--output $(HANDOFF_DIR)/sdc/naiad_qpe.$$mode.sdc || exit 1; \
	done

handoff-manifest:
	@$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --empty-cells $(HANDOFF_WORK)/empty_cells.tsv \
		--arrivals $(HANDOFF_WORK)/models \
		--origin "gds/*=naiad_qpe/final/naiad_qpe.gds, top eco stage $$(cat $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE)))" \
		--origin "lef/*=flow/scripts/handoff_abstract.tcl and scripts/handoff_lef.py on naiad_qpe $(QPE_FINAL_STAGE)/6_final.odb, top eco stage $$(cat $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE)))" \
		--origin "lib/*=flow/scripts/handoff_model.tcl on naiad_qpe $(QPE_FINAL_STAGE)/6_final.odb with naiad_sw/views, top eco stage $$(cat $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE))), partition views stage $$(cat $(call stamp,naiad_sw,$(SW_VIEWS_STAGE)))" \
		--origin "netlist/naiad_qpe.v=naiad_qpe/final/naiad_qpe.v, top eco stage $$(cat $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE)))" \
		--origin "netlist/naiad_sw.v=naiad_sw/final/naiad_sw.v, partition eco stage $$(cat $(call stamp,naiad_sw,$(SW_FINAL_STAGE)))" \
		--origin "netlist/naiad_qpe.pg.v=flow/scripts/handoff_netlist.tcl on naiad_qpe $(QPE_FINAL_STAGE)/6_final.odb, top eco stage $$(cat $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE)))" \
		--origin "netlist/naiad_sw.pg.v=flow/scripts/handoff_netlist.tcl on naiad_sw $(SW_FINAL_STAGE)/6_final.odb, partition eco stage $$(cat $(call stamp,naiad_sw,$(SW_FINAL_STAGE)))" \
		--origin "spef/naiad_qpe_*=naiad_qpe $(QPE_FINAL_STAGE)/6_final.spef, top eco stage $$(cat $(call stamp,naiad_qpe,$(QPE_FINAL_STAGE)))" \
		--origin "spef/naiad_sw_*=naiad_sw $(SW_FINAL_STAGE)/6_final.spef, partition eco stage $$(cat $(call stamp,naiad_sw,$(SW_FINAL_STAGE)))" \
		--origin "sdc/*=scripts/handoff_sdc.py on constraints/" \
		--origin "upf/*=upf/naiad_qpe.upf" \
		--origin "spares/*=scripts/check_floorplan.py --list on both final DEFs" \
		--origin "power/*=naiad_qpe base/bumps.csv, top floorplan stage $$(cat $(call stamp,naiad_qpe,floorplan))" \
		--origin "README.txt=scripts/handoff_manifest.py"

# check of the views
# Each model is timed alone, and both final netlists with their parasitics,
# under the same port constraints, mode and corner. The limit of 10 ps covers
# what a model leaves out (values between its table points, one clock tree arc
# a clock, the partition's own view) and stays near the 8 ps of hold
# uncertainty, which a larger error would use up.
VIEWS_DIR ?= $(HANDOFF_DIR)
VIEWS_WORK ?= $(LEVEL_ROOT)/handoff/check
VIEWS_DEF ?= $(LEVEL_ROOT)/naiad_qpe/final/naiad_qpe.def
VIEWS_TOLERANCE_PS ?= 10
VIEWS_FLAT = $(VIEWS_WORK)/flat

# Every view must be faster at FF than at TT and at TT than at SS, arc by arc:
# a view written with several corners loaded takes the slow delays at the fast
# corner too, which hides hold misses at the top.
check-views:
	@rm -rf $(VIEWS_WORK)
	@mkdir -p $(VIEWS_WORK)/timing $(VIEWS_WORK)/sdc
	$(PYTHON) scripts/check_views.py corners $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) \
		$(HANDOFF_SW_VIEWS)/naiad_sw_$(corner).lib) | tee $(VIEWS_WORK)/corners.naiad_sw.txt; exit $${PIPESTATUS[0]}
	@for mode in $(HANDOFF_MODES); do \
		echo "$(PYTHON) scripts/check_views.py corners (naiad_qpe $$mode)"; \
		$(PYTHON) scripts/check_views.py corners $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) \
			$(VIEWS_DIR)/lib/naiad_qpe_$${mode}_$(corner).lib) | tee $(VIEWS_WORK)/corners.naiad_qpe.$$mode.txt; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	@for level in naiad_qpe naiad_sw; do \
		mkdir -p $(VIEWS_FLAT)/$$level/layout $(VIEWS_FLAT)/$$level/parasitics; \
		ln -s $(VIEWS_DIR)/netlist/$$level.v $(VIEWS_FLAT)/$$level/layout/final.v; \
		for corner in $(HANDOFF_CORNERS); do \
			ln -s $(VIEWS_DIR)/spef/$${level}_$$corner.spef $(VIEWS_FLAT)/$$level/parasitics/$$corner.spef; done; \
	done
	$(PYTHON) scripts/check_views.py wrapper --netlist $(VIEWS_DIR)/netlist/naiad_qpe.v \
		--output $(VIEWS_WORK)/naiad_qpe_boundary.v
	@failed=0; for mode in $(HANDOFF_MODES); do \
		$(PYTHON) scripts/handoff_sdc.py --constraints constraints --mode $$mode --part inner \
			--output $(VIEWS_WORK)/sdc/naiad_qpe.$$mode.inner.sdc || failed=1; \
		for corner in $(HANDOFF_CORNERS); do \
			PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_SIDE=model VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				VIEWS_SDC=$(VIEWS_DIR)/sdc/naiad_qpe.$$mode.sdc VIEWS_LIB=$(VIEWS_DIR)/lib/naiad_qpe_$${mode}_$$corner.lib \
				VIEWS_LEF=$(VIEWS_DIR)/lef/naiad_qpe.lef VIEWS_WRAPPER=$(VIEWS_WORK)/naiad_qpe_boundary.v \
				VIEWS_WORK=$(VIEWS_WORK) VIEWS_OUT=$(VIEWS_WORK)/timing/model.$$mode.$$corner.tsv \
				$(HANDOFF_RUN) scripts/views_timing.tcl > $(VIEWS_WORK)/timing/model.$$mode.$$corner.log 2>&1 || failed=1; \
			PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=naiad_qpe FLAT_TOP_DIR=$(VIEWS_FLAT)/naiad_qpe FLAT_BLOCK=naiad_sw \
				FLAT_BLOCK_DIR=$(VIEWS_FLAT)/naiad_sw FLAT_BLOCK_INSTANCE=u_sw FLAT_WORK=$(VIEWS_WORK) \
				VIEWS_SIDE=flat VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_DIR)/sdc/naiad_qpe.$$mode.sdc \
				VIEWS_INNER_SDC=$(VIEWS_WORK)/sdc/naiad_qpe.$$mode.inner.sdc \
				VIEWS_OUT=$(VIEWS_WORK)/timing/flat.$$mode.$$corner.tsv \
				$(HANDOFF_RUN) scripts/views_timing.tcl > $(VIEWS_WORK)/timing/flat.$$mode.$$corner.log 2>&1 || failed=1; \
			grep -hE "^(views_timing|flat):.*FAIL" $(VIEWS_WORK)/timing/*.$$mode.$$corner.log; \
		done; \
	done; \
	$(PYTHON) scripts/check_views.py compare --timing $(VIEWS_WORK)/timing --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS) --lef $(VIEWS_DIR)/lef/naiad_qpe.lef \
		--def $(VIEWS_DEF) | tee $(VIEWS_WORK)/check_views.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$failed -ne 0 ]; then echo "views: FAIL: a session stopped, logs in $(VIEWS_WORK)/timing"; exit 1; fi; \
	exit $$status

# steps of make signoff
signoff-handoff: handoff

signoff-views: check-views
