# A stage runs again only when the content of its inputs changes: its stamp
# holds a hash of those files and of the stamp of the stage before it.

ifndef PNR
include tools/tools.mk
endif
include tools/layout.mk
LAYOUT_EXE := $(shell command -v $(PNR))

NUM_CORES ?= 8
BUILD ?= $(CURDIR)/build
NAIAD_SW_NETLIST ?= $(BUILD)/naiad_sw/synth/naiad_sw.synth.v
NAIAD_QPE_NETLIST ?= $(BUILD)/naiad_qpe/synth/naiad_qpe.synth.v
NAIAD_SW_SDC ?= $(CURDIR)/constraints/naiad_sw.flow.sdc
NAIAD_QPE_SDC ?= $(CURDIR)/constraints/naiad_qpe.flow.sdc
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# The platform sets its own list, so this one must come from the command line.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

results = $(BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NAIAD_BUILD=$(BUILD) \
	NAIAD_SW_NETLIST=$(NAIAD_SW_NETLIST) NAIAD_QPE_NETLIST=$(NAIAD_QPE_NETLIST) \
	NAIAD_SW_SDC=$(NAIAD_SW_SDC) NAIAD_QPE_SDC=$(NAIAD_QPE_SDC)

# $(1) level, $(2) stage, $(3) input files, $(4) commands run when they
# changed, $(5) the stage's result, which must exist for the stage to be skipped
define stage
	@mkdir -p $(BUILD)/$(1)/stamps
	@for file in $(3); do test -f $$file || { echo "$(1) $(2): missing input $$file"; exit 1; }; done
	@hash=$$(cat $(3) | sha256sum | cut -c1-16); \
	stamp=$(BUILD)/$(1)/stamps/$(2); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(5) ]; then \
		echo "$(1) $(2): inputs unchanged"; \
	else \
		rm -f $$stamp; \
		echo "$(1) $(2): running"; \
		( $(4) ) && echo $$hash > $$stamp; \
	fi
endef

stamp = $(BUILD)/$(1)/stamps/$(2)
scripts = $(addprefix flow/scripts/,$(1))
level_settings = flow/common.mk flow/$(1)/config.mk

.PHONY: floorplan-size sw-synth sw-floorplan sw-gpl sw-spares sw-place sw-views sw-report sw-route sw-final sw-eco final-images \
	top-synth top-floorplan top-gpl top-spares top-place top-report sw-checks top-checks ci-place place-images \
	sw-cts sw-grt grt-images top-cts top-grt top-grt-images top-route top-final top-eco

# die and partition sizes from both synthesized netlists
# The netlists are made by the synthesis rules where they are the default
# paths, so that a clean checkout builds every stage.
floorplan-size: $(NAIAD_SW_NETLIST) $(NAIAD_QPE_NETLIST)
	@mkdir -p $(BUILD)/floorplan
	tclsh flow/scripts/floorplan_size.tcl $(BUILD)/floorplan $(NAIAD_SW_NETLIST) $(NAIAD_QPE_NETLIST) \
		$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x128.lef \
		$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

# partition
sw-synth: floorplan-size
	$(call stage,naiad_sw,synth,$(NAIAD_SW_NETLIST) $(sort $(wildcard $(dir $(NAIAD_SW_SDC))naiad_sw.*.sdc)) $(call level_settings,naiad_sw) \
		$(call scripts,layer_rc.tcl), \
		mkdir -p $(call results,naiad_sw) && \
		cp $(NAIAD_SW_NETLIST) $(call results,naiad_sw)/1_2_yosys.v && \
		echo "source $(NAIAD_SW_SDC)" > $(call results,naiad_sw)/1_2_yosys.sdc && \
		$(call orfs,naiad_sw) do-1_synth,$(call results,naiad_sw)/1_synth.odb)

sw-floorplan: sw-synth
	$(call stage,naiad_sw,floorplan,$(call stamp,naiad_sw,synth) $(BUILD)/floorplan/naiad_sw.mk $(BUILD)/floorplan/sizes.tcl \
		$(call scripts,naiad_sw_floorplan.tcl scan_swap.tcl naiad_sw_pdn.tcl tapcell.tcl), \
		$(call orfs,naiad_sw) do-floorplan,$(call results,naiad_sw)/2_floorplan.odb)

# Global placement, the spare cells, then repair and detailed placement. The
# spare stage starts from a copy of the global placement, and its database
# takes the place of the global placement's for the steps after it. Each step
# is a make of its own, because a parallel make (CI) builds the goals of one
# command line side by side.
sw-gpl: sw-floorplan
	$(call stage,naiad_sw,gpl,$(call stamp,naiad_sw,floorplan) flow/pins/naiad_sw.pins $(call scripts,scan_stitch.tcl cell_padding.tcl fixed_pins.tcl), \
		$(call orfs,naiad_sw) do-3_1_place_gp_skip_io && $(call orfs,naiad_sw) do-3_2_place_iop && \
		$(call orfs,naiad_sw) do-3_3_place_gp && \
		cp $(call results,naiad_sw)/3_3_place_gp.odb $(call results,naiad_sw)/3_3_place_gp_base.odb, \
		$(call results,naiad_sw)/3_3_place_gp_base.odb)

sw-spares: sw-gpl
	$(call stage,naiad_sw,spares,$(call stamp,naiad_sw,gpl) flow/spares.mk $(call scripts,spare_cells.tcl), \
		$(call orfs,naiad_sw) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_cells.tcl RUN_LOG_NAME_STEM=3_3_spares, \
		$(call results,naiad_sw)/3_3_place_spares.odb)

sw-place: sw-spares
	$(call stage,naiad_sw,place,$(call stamp,naiad_sw,spares) $(call scripts,place_checks.tcl cell_padding.tcl), \
		cp $(call results,naiad_sw)/3_3_place_spares.odb $(call results,naiad_sw)/3_3_place_gp.odb && \
		$(call orfs,naiad_sw) do-3_4_place_resized && $(call orfs,naiad_sw) do-3_5_place_dp && \
		$(call orfs,naiad_sw) do-3_place && $(call orfs,naiad_sw) do-3_place.sdc,$(call results,naiad_sw)/3_place.def)

sw-report: sw-place
	$(call stage,naiad_sw,report,$(call stamp,naiad_sw,place) $(call scripts,report_placed.tcl report_stage.tcl), \
		$(call orfs,naiad_sw) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report, \
		$(BUILD)/naiad_sw/reports/asap7/naiad_sw/base/3_placed_summary.txt)

sw-cts: sw-place
	$(call stage,naiad_sw,cts,$(call stamp,naiad_sw,place) $(call scripts,pre_cts.tcl post_cts.tcl report_stage.tcl cell_padding.tcl), \
		$(call orfs,naiad_sw) do-cts,$(call results,naiad_sw)/4_cts.odb)

sw-grt: sw-cts
	$(call stage,naiad_sw,grt,$(call stamp,naiad_sw,cts) $(call scripts,report_route.tcl report_stage.tcl pre_global_route.tcl cell_padding.tcl), \
		$(call orfs,naiad_sw) do-grt,$(call results,naiad_sw)/5_1_grt.odb)

sw-route: sw-grt
	$(call stage,naiad_sw,route,$(call stamp,naiad_sw,grt), \
		$(call orfs,naiad_sw) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(call results,naiad_sw)/5_route.odb)

sw-final: sw-route
	$(call stage,naiad_sw,final,$(call stamp,naiad_sw,route) $(call scripts,report_final.tcl layer_rc.tcl), \
		$(call orfs,naiad_sw) do-finish,$(call results,naiad_sw)/6_final.def)

# The ECO reads the constraints as they stand, so constraint changes after
# routing are repaired on the routed database rather than by a new layout.
eco_results = $(BUILD)/naiad_sw/results/asap7/naiad_sw/eco
sw-eco: sw-final
	$(call stage,naiad_sw,eco,$(call stamp,naiad_sw,final) $(sort $(wildcard $(dir $(NAIAD_SW_SDC))naiad_sw.*.sdc)) \
		$(call scripts,eco.tcl cell_padding.tcl report_stage.tcl report_final.tcl), \
		mkdir -p $(eco_results) && \
		cp $(call results,naiad_sw)/6_final.odb $(eco_results)/5_eco.odb && \
		cp $(call results,naiad_sw)/6_final.spef $(eco_results)/5_eco.spef && \
		echo "source $(NAIAD_SW_SDC)" > $(eco_results)/5_eco.sdc && \
		$(call orfs,naiad_sw) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
		$(call orfs,naiad_sw) FLOW_VARIANT=eco do-6_report && \
		$(call orfs,naiad_sw) FLOW_VARIANT=eco do-gds && \
		mkdir -p $(BUILD)/naiad_sw/final && \
		cp $(eco_results)/6_final.def $(BUILD)/naiad_sw/final/naiad_sw.def && \
		cp $(eco_results)/6_final.gds $(BUILD)/naiad_sw/final/naiad_sw.gds && \
		cp $(eco_results)/6_final.v $(BUILD)/naiad_sw/final/naiad_sw.v, \
		$(BUILD)/naiad_sw/final/naiad_sw.def)

# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view takes the slow clock-to-output.
sw-views: sw-eco
	$(call stage,naiad_sw,views,$(call stamp,naiad_sw,eco) $(call scripts,write_views.tcl), \
		$(call orfs,naiad_sw) FLOW_VARIANT=eco run CORNERS=slow VIEW_CORNER=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=6_views_slow && \
		$(call orfs,naiad_sw) FLOW_VARIANT=eco run CORNERS=typical VIEW_CORNER=typical RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=6_views_typical && \
		$(call orfs,naiad_sw) FLOW_VARIANT=eco run CORNERS=fast VIEW_CORNER=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=6_views_fast && \
		mkdir -p $(BUILD)/naiad_sw/views && \
		cp $(eco_results)/naiad_sw.lef $(BUILD)/naiad_sw/views/naiad_sw.lef && \
		cp $(eco_results)/naiad_sw_slow.lib $(BUILD)/naiad_sw/views/naiad_sw_SS.lib && \
		cp $(eco_results)/naiad_sw_typical.lib $(BUILD)/naiad_sw/views/naiad_sw_TT.lib && \
		cp $(eco_results)/naiad_sw_fast.lib $(BUILD)/naiad_sw/views/naiad_sw_FF.lib, \
		$(BUILD)/naiad_sw/views/naiad_sw_FF.lib)

# top
top-synth: floorplan-size sw-views
	$(call stage,naiad_qpe,synth,$(NAIAD_QPE_NETLIST) $(sort $(wildcard $(dir $(NAIAD_QPE_SDC))naiad_qpe.*.sdc)) $(call level_settings,naiad_qpe) \
		$(call stamp,naiad_sw,views) $(call scripts,layer_rc.tcl), \
		mkdir -p $(call results,naiad_qpe) && \
		cp $(NAIAD_QPE_NETLIST) $(call results,naiad_qpe)/1_2_yosys.v && \
		echo "source $(NAIAD_QPE_SDC)" > $(call results,naiad_qpe)/1_2_yosys.sdc && \
		$(call orfs,naiad_qpe) do-1_synth,$(call results,naiad_qpe)/1_synth.odb)

# The sign-off configurations carry the supply sources as written from the
# bumps, so a floorplan whose bumps or partition feeds moved stops here until
# scripts/power_sources.py has written them again.
top-floorplan: top-synth
	$(call stage,naiad_qpe,floorplan,$(call stamp,naiad_qpe,synth) $(BUILD)/floorplan/naiad_qpe.mk \
		$(BUILD)/floorplan/sizes.tcl $(call scripts,naiad_qpe_floorplan.tcl scan_swap.tcl naiad_qpe_pdn.tcl naiad_qpe_post_pdn.tcl bumps.tcl), \
		$(call orfs,naiad_qpe) do-floorplan && \
		python3 scripts/power_sources.py --check $(call results,naiad_qpe)/bumps.toml \
			$(call results,naiad_qpe)/partition_feeds.toml signoff/naiad_qpe.toml signoff/naiad_sw.toml, \
		$(call results,naiad_qpe)/2_floorplan.odb)

top-gpl: top-floorplan
	$(call stage,naiad_qpe,gpl,$(call stamp,naiad_qpe,floorplan) flow/pins/naiad_qpe.pins $(call scripts,scan_stitch.tcl cell_padding.tcl naiad_qpe_strip_release.tcl fixed_pins.tcl), \
		$(call orfs,naiad_qpe) do-3_1_place_gp_skip_io && $(call orfs,naiad_qpe) do-3_2_place_iop && \
		$(call orfs,naiad_qpe) do-3_3_place_gp && \
		cp $(call results,naiad_qpe)/3_3_place_gp.odb $(call results,naiad_qpe)/3_3_place_gp_base.odb, \
		$(call results,naiad_qpe)/3_3_place_gp_base.odb)

top-spares: top-gpl
	$(call stage,naiad_qpe,spares,$(call stamp,naiad_qpe,gpl) flow/spares.mk $(call scripts,spare_cells.tcl), \
		$(call orfs,naiad_qpe) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_cells.tcl RUN_LOG_NAME_STEM=3_3_spares, \
		$(call results,naiad_qpe)/3_3_place_spares.odb)

top-place: top-spares
	$(call stage,naiad_qpe,place,$(call stamp,naiad_qpe,spares) $(call scripts,place_checks.tcl cell_padding.tcl), \
		cp $(call results,naiad_qpe)/3_3_place_spares.odb $(call results,naiad_qpe)/3_3_place_gp.odb && \
		$(call orfs,naiad_qpe) do-3_4_place_resized && $(call orfs,naiad_qpe) do-3_5_place_dp && \
		$(call orfs,naiad_qpe) do-3_place && $(call orfs,naiad_qpe) do-3_place.sdc,$(call results,naiad_qpe)/3_place.def)

top-cts: top-place
	$(call stage,naiad_qpe,cts,$(call stamp,naiad_qpe,place) $(call scripts,pre_cts.tcl post_cts.tcl naiad_qpe_post_cts.tcl report_stage.tcl cell_padding.tcl), \
		$(call orfs,naiad_qpe) do-cts,$(call results,naiad_qpe)/4_cts.odb)

top-grt: top-cts
	$(call stage,naiad_qpe,grt,$(call stamp,naiad_qpe,cts) $(call scripts,report_route.tcl report_stage.tcl pre_global_route.tcl cell_padding.tcl), \
		$(call orfs,naiad_qpe) do-grt,$(call results,naiad_qpe)/5_1_grt.odb)

top-route: top-grt
	$(call stage,naiad_qpe,route,$(call stamp,naiad_qpe,grt), \
		$(call orfs,naiad_qpe) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(call results,naiad_qpe)/5_route.odb)

top-final: top-route
	$(call stage,naiad_qpe,final,$(call stamp,naiad_qpe,route) $(call scripts,report_final.tcl layer_rc.tcl), \
		$(call orfs,naiad_qpe) do-finish,$(call results,naiad_qpe)/6_final.def)

# the same timing ECO as the partition's, on the routed top, then the slew
# repair at the partition's outputs on the extracted result
top_eco_results = $(BUILD)/naiad_qpe/results/asap7/naiad_qpe/eco
# The limit is the max_transition of the kit's cells and of the partition's
# views (ps). Outputs within the margin of it get the smallest buffer.
BOUNDARY_SLEW = BOUNDARY_SLEW_LIMIT=320 BOUNDARY_SLEW_MARGIN=40 BOUNDARY_SLEW_BUFFER=BUFx2_ASAP7_75t_R
top-eco: top-final
	$(call stage,naiad_qpe,eco,$(call stamp,naiad_qpe,final) $(sort $(wildcard $(dir $(NAIAD_QPE_SDC))naiad_qpe.*.sdc)) \
		$(call scripts,eco.tcl boundary_slew.tcl cell_padding.tcl report_stage.tcl report_final.tcl), \
		mkdir -p $(top_eco_results) && \
		cp $(call results,naiad_qpe)/6_final.odb $(top_eco_results)/5_eco.odb && \
		cp $(call results,naiad_qpe)/6_final.spef $(top_eco_results)/5_eco.spef && \
		echo "source $(NAIAD_QPE_SDC)" > $(top_eco_results)/5_eco.sdc && \
		$(call orfs,naiad_qpe) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
		$(call orfs,naiad_qpe) FLOW_VARIANT=eco do-6_report && \
		$(call orfs,naiad_qpe) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/boundary_slew.tcl \
			RUN_LOG_NAME_STEM=6_eco_slew $(BOUNDARY_SLEW) && \
		$(call orfs,naiad_qpe) FLOW_VARIANT=eco do-6_report && \
		$(call orfs,naiad_qpe) FLOW_VARIANT=eco do-gds && \
		mkdir -p $(BUILD)/naiad_qpe/final && \
		cp $(top_eco_results)/6_final.def $(BUILD)/naiad_qpe/final/naiad_qpe.def && \
		cp $(top_eco_results)/6_final.gds $(BUILD)/naiad_qpe/final/naiad_qpe.gds && \
		cp $(top_eco_results)/6_final.v $(BUILD)/naiad_qpe/final/naiad_qpe.v, \
		$(BUILD)/naiad_qpe/final/naiad_qpe.def)

top-report: top-place
	$(call stage,naiad_qpe,report,$(call stamp,naiad_qpe,place) $(call scripts,report_placed.tcl report_stage.tcl), \
		$(call orfs,naiad_qpe) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report, \
		$(BUILD)/naiad_qpe/reports/asap7/naiad_qpe/base/3_placed_summary.txt)

# pictures of the levels, drawn from DEF
# Both are reduced to a few dozen colours, so that each stays small enough to
# keep in the repository. $(1) level, $(2) DEF, $(3) name of the stage
IMAGE_CONVERT ?= convert
define level_image
	@mkdir -p doc/images $(BUILD)/$(1)/images
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=$(3)_image IMAGE_DEF=$(2) \
		IMAGE_FILE=$(BUILD)/$(1)/images/$(3).png CONGESTION_IMAGE_FILE=$(BUILD)/$(1)/images/$(3)_rudy.png
	$(IMAGE_CONVERT) $(BUILD)/$(1)/images/$(3).png -filter Box -resize 800x -colors 32 -strip doc/images/$(1)_$(3).png
	$(IMAGE_CONVERT) $(BUILD)/$(1)/images/$(3)_rudy.png -colors 48 -strip doc/images/$(1)_$(3)_rudy.png
endef

place-images: sw-report top-report
	$(call level_image,naiad_sw,3_place.def,placed)
	$(call level_image,naiad_qpe,3_place.def,placed)

grt-images: sw-grt
	$(call level_image,naiad_sw,5_1_grt.def,grt)

top-grt-images: top-grt
	$(call level_image,naiad_qpe,5_1_grt.def,grt)

final-images: sw-eco top-eco
	$(call level_image,naiad_sw,../eco/6_final.def,routed)
	$(call level_image,naiad_qpe,../eco/6_final.def,routed)

# The checks that stop a landing, on a placed level
check_lefs = $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x128.lef \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
define place_checks
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks
	python3 scripts/check_floorplan.py --level $(1) --def $(call results,$(1))/3_place.def \
		--settings flow/common.mk flow/$(1)/config.mk $(BUILD)/floorplan/$(1).mk \
		--sizes $(BUILD)/floorplan/sizes.tcl --spares flow/spares.mk --spare-places $(call results,$(1))/3_3_spares.txt \
		--lef $(check_lefs) $(2)
endef

sw-checks: sw-place
	$(call place_checks,naiad_sw)

top-checks: top-place
	$(call place_checks,naiad_qpe,$(BUILD)/naiad_sw/views/naiad_sw.lef)

# CI takes the partition through global placement.
ci-place: sw-checks
