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

.PHONY: floorplan-size sw-synth sw-floorplan sw-place sw-views sw-report sw-route sw-final sw-eco final-images \
	top-synth top-floorplan top-place top-report sw-checks top-checks ci-place place-images \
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

sw-place: sw-floorplan
	$(call stage,naiad_sw,place,$(call stamp,naiad_sw,floorplan) $(call scripts,scan_stitch.tcl place_checks.tcl cell_padding.tcl), \
		$(call orfs,naiad_sw) do-place,$(call results,naiad_sw)/3_place.def)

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

top-place: top-floorplan
	$(call stage,naiad_qpe,place,$(call stamp,naiad_qpe,floorplan) $(call scripts,scan_stitch.tcl place_checks.tcl cell_padding.tcl naiad_qpe_strip_release.tcl), \
		$(call orfs,naiad_qpe) do-place,$(call results,naiad_qpe)/3_place.def)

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

# the same timing ECO as the partition's, on the routed top
top_eco_results = $(BUILD)/naiad_qpe/results/asap7/naiad_qpe/eco
top-eco: top-final
	$(call stage,naiad_qpe,eco,$(call stamp,naiad_qpe,final) $(sort $(wildcard $(dir $(NAIAD_QPE_SDC))naiad_qpe.*.sdc)) \
		$(call scripts,eco.tcl cell_padding.tcl report_stage.tcl report_final.tcl), \
		mkdir -p $(top_eco_results) && \
		cp $(call results,naiad_qpe)/6_final.odb $(top_eco_results)/5_eco.odb && \
		cp $(call results,naiad_qpe)/6_final.spef $(top_eco_results)/5_eco.spef && \
		echo "source $(NAIAD_QPE_SDC)" > $(top_eco_results)/5_eco.sdc && \
		$(call orfs,naiad_qpe) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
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
		--sizes $(BUILD)/floorplan/sizes.tcl --lef $(check_lefs) $(2)
endef

sw-checks: sw-place
	$(call place_checks,naiad_sw)

top-checks: top-place
	$(call place_checks,naiad_qpe,$(BUILD)/naiad_sw/views/naiad_sw.lef)

# CI takes the partition through global placement.
ci-place: sw-checks

# Release 1.2, a functional ECO on release 1.1's final databases. Each step
# saves its database and runs again only when its inputs changed. Release 1.1
# is built first only where its final database is missing.
ECO_NETLISTS = $(BUILD)/eco
feco = $(BUILD)/$(1)/results/asap7/$(1)/feco
feco_reports = $(BUILD)/$(1)/reports/asap7/$(1)/feco
release_db = $(BUILD)/$(1)/results/asap7/$(1)/eco/6_final
eco_lefs = $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef \
	$(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram_256x64.lef
eco_liberty = $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz))
eco_orfs = $(call orfs,$(1)) FLOW_VARIANT=feco ECO_ROOM=$(ECO_ROOM) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) $(2)
# distance in um within which filler cells make room for an added cell
ECO_ROOM = 1
ECO_ROUTING_LAYERS = M2-M4
ECO_HOLD_MARGIN = 10
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# layers whose wires the router may not move while the ECO's nets are routed
ECO_HOLD_LAYERS = M5 M6 M7 M8 M9

# $(1) level, $(2) its SDC, $(3) extra LEF views for the cone comparison, $(4)
# settings for the flow
define eco_cones
	mkdir -p $(call feco,$(1)) $(call feco_reports,$(1)) && \
	cp $(call release_db,$(1)).odb $(call feco,$(1))/7_0_start.odb && \
	cp $(call release_db,$(1)).spef $(call feco,$(1))/7_0_start.spef && \
	echo "source $(2)" > $(call feco,$(1))/7_0_start.sdc && \
	python3 scripts/eco_cones.py --old $(BUILD)/$(1)/synth/$(1).synth.v \
		--new $(ECO_NETLISTS)/$(1)/synth/$(1).synth.v --layout $(call release_db,$(1)).v \
		--lef $(eco_lefs) $(3) --liberty $(eco_liberty) \
		--edits $(call feco,$(1))/7_1_cones.tcl --report $(call feco_reports,$(1))/7_1_cones_list.txt && \
	$(call eco_orfs,$(1),$(4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=7_1_cones)
endef

# $(1) level, $(2) settings for the flow
# The router moves wires of other nets to make way for the ECO's nets. They
# are held as special wires in a session of their own, and a held net that is
# still in the way is routed again with the ECO's nets in the next round.
define eco_route
	$(call eco_orfs,$(1),$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=7_4_route) && \
	rm -f $(call feco,$(1))/7_4_released.nets && touch $(call feco,$(1))/7_4_released.nets && \
	for round in 1 2 3 4; do \
		python3 scripts/eco_hold_wires.py hold --technology $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
			--layers $(ECO_HOLD_LAYERS) --def $(call feco,$(1))/7_4_open.def --nets $(call feco,$(1))/7_4_route.nets \
			--release $(call feco,$(1))/7_4_released.nets --output $(call feco,$(1))/7_4_held.def && \
		$(call eco_orfs,$(1),$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=7_4_route_held_$$round) && \
		python3 scripts/eco_hold_wires.py conflicts --held $(call feco,$(1))/7_4_held.def \
			--drc $(call feco_reports,$(1))/7_4_route_drc.rpt --release $(call feco,$(1))/7_4_released.nets && break; \
		test $$round -lt 4 || { echo "$(1) feco_route: held nets still in the way"; exit 1; }; \
	done && \
	python3 scripts/eco_hold_wires.py splice --before $(call feco,$(1))/7_4_held.def --def $(call feco,$(1))/7_4_held_routed.def \
		--nets $(call feco,$(1))/7_4_route.nets \
		--moved $(call feco,$(1))/7_4_moved.nets --output $(call feco,$(1))/7_4_wires.tcl && \
	$(call eco_orfs,$(1),$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_splice.tcl RUN_LOG_NAME_STEM=7_4_route_splice)
endef

.PHONY: eco-sw-cones eco-sw-place eco-sw-repair eco-sw-route eco-sw eco-sw-views \
	eco-top-cones eco-top-place eco-top-repair eco-top-route eco-top eco-layout eco-images

eco-sw-cones: eco-synth $(if $(wildcard $(call release_db,naiad_sw).odb),,sw-eco)
	$(call stage,naiad_sw,feco_cones,$(call release_db,naiad_sw).odb $(call release_db,naiad_sw).v \
		$(call release_db,naiad_sw).spef $(NAIAD_SW_NETLIST) $(ECO_NETLISTS)/naiad_sw/synth/naiad_sw.synth.v \
		scripts/eco_cones.py $(call scripts,functional_eco.tcl), \
		$(call eco_cones,naiad_sw,$(NAIAD_SW_SDC)),$(call feco,naiad_sw)/7_1_cones.odb)

eco-sw-place: eco-sw-cones
	$(call stage,naiad_sw,feco_place,$(call stamp,naiad_sw,feco_cones) $(call scripts,eco_place.tcl eco_common.tcl), \
		$(call eco_orfs,naiad_sw,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_place.tcl RUN_LOG_NAME_STEM=7_2_place), \
		$(call feco,naiad_sw)/7_2_place.odb)

eco-sw-repair: eco-sw-place
	$(call stage,naiad_sw,feco_repair,$(call stamp,naiad_sw,feco_place) $(call scripts,eco_repair.tcl eco_common.tcl report_stage.tcl), \
		$(call eco_orfs,naiad_sw,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=7_3_repair), \
		$(call feco,naiad_sw)/7_3_repair.odb)

eco-sw-route: eco-sw-repair
	$(call stage,naiad_sw,feco_route,$(call stamp,naiad_sw,feco_repair) \
		$(call scripts,eco_route.tcl eco_route_held.tcl eco_route_splice.tcl) scripts/eco_hold_wires.py, \
		$(call eco_route,naiad_sw), \
		$(call feco,naiad_sw)/7_4_route.odb)

# $(1) level, $(2) settings for the flow
define eco_final
	$(call eco_orfs,$(1),$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=7_5_finish) && \
	$(call eco_orfs,$(1),$(2) do-6_report) && \
	$(call eco_orfs,$(1),$(2) do-gds) && \
	mkdir -p $(ECO_NETLISTS)/$(1)/final && \
	cp $(call feco,$(1))/6_final.def $(ECO_NETLISTS)/$(1)/final/$(1).def && \
	cp $(call feco,$(1))/6_final.gds $(ECO_NETLISTS)/$(1)/final/$(1).gds && \
	cp $(call feco,$(1))/6_final.v $(ECO_NETLISTS)/$(1)/final/$(1).v
endef

eco-sw: eco-sw-route
	$(call stage,naiad_sw,feco,$(call stamp,naiad_sw,feco_route) $(call scripts,eco_finish.tcl report_final.tcl layer_rc.tcl), \
		$(call eco_final,naiad_sw),$(ECO_NETLISTS)/naiad_sw/final/naiad_sw.def)

# The pins and outline do not change, so the abstract must come out as
# release 1.1's.
ECO_SW_VIEWS = $(ECO_NETLISTS)/naiad_sw/views
eco-sw-views: eco-sw
	$(call stage,naiad_sw,feco_views,$(call stamp,naiad_sw,feco) $(call scripts,write_views.tcl), \
		$(call eco_orfs,naiad_sw,run CORNERS=slow VIEW_CORNER=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_6_views_slow) && \
		$(call eco_orfs,naiad_sw,run CORNERS=typical VIEW_CORNER=typical RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_6_views_typical) && \
		$(call eco_orfs,naiad_sw,run CORNERS=fast VIEW_CORNER=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_6_views_fast) && \
		mkdir -p $(ECO_SW_VIEWS) && \
		cp $(call feco,naiad_sw)/naiad_sw.lef $(ECO_SW_VIEWS)/naiad_sw.lef && \
		cp $(call feco,naiad_sw)/naiad_sw_slow.lib $(ECO_SW_VIEWS)/naiad_sw_SS.lib && \
		cp $(call feco,naiad_sw)/naiad_sw_typical.lib $(ECO_SW_VIEWS)/naiad_sw_TT.lib && \
		cp $(call feco,naiad_sw)/naiad_sw_fast.lib $(ECO_SW_VIEWS)/naiad_sw_FF.lib && \
		{ cmp -s $(ECO_SW_VIEWS)/naiad_sw.lef $(BUILD)/naiad_sw/views/naiad_sw.lef \
			|| { echo "eco-sw-views: FAIL: naiad_sw.lef differs from release 1.1's"; exit 1; }; }, \
		$(ECO_SW_VIEWS)/naiad_sw_FF.lib)

# top, timed with the views of the partition after its ECO
eco_top_views = PARTITION_VIEWS=$(ECO_SW_VIEWS)

eco-top-cones: eco-synth eco-sw-views $(if $(wildcard $(call release_db,naiad_qpe).odb),,top-eco)
	$(call stage,naiad_qpe,feco_cones,$(call release_db,naiad_qpe).odb $(call release_db,naiad_qpe).v \
		$(call release_db,naiad_qpe).spef $(NAIAD_QPE_NETLIST) $(ECO_NETLISTS)/naiad_qpe/synth/naiad_qpe.synth.v \
		$(call stamp,naiad_sw,feco_views) scripts/eco_cones.py $(call scripts,functional_eco.tcl), \
		$(call eco_cones,naiad_qpe,$(NAIAD_QPE_SDC),$(ECO_SW_VIEWS)/naiad_sw.lef,$(eco_top_views)),$(call feco,naiad_qpe)/7_1_cones.odb)

eco-top-place: eco-top-cones
	$(call stage,naiad_qpe,feco_place,$(call stamp,naiad_qpe,feco_cones) $(call scripts,eco_place.tcl eco_common.tcl), \
		$(call eco_orfs,naiad_qpe,$(eco_top_views) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_place.tcl RUN_LOG_NAME_STEM=7_2_place), \
		$(call feco,naiad_qpe)/7_2_place.odb)

eco-top-repair: eco-top-place
	$(call stage,naiad_qpe,feco_repair,$(call stamp,naiad_qpe,feco_place) $(call scripts,eco_repair.tcl eco_common.tcl report_stage.tcl), \
		$(call eco_orfs,naiad_qpe,$(eco_top_views) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=7_3_repair), \
		$(call feco,naiad_qpe)/7_3_repair.odb)

eco-top-route: eco-top-repair
	$(call stage,naiad_qpe,feco_route,$(call stamp,naiad_qpe,feco_repair) \
		$(call scripts,eco_route.tcl eco_route_held.tcl eco_route_splice.tcl) scripts/eco_hold_wires.py, \
		$(call eco_route,naiad_qpe,$(eco_top_views)), \
		$(call feco,naiad_qpe)/7_4_route.odb)

eco-top: eco-top-route
	$(call stage,naiad_qpe,feco,$(call stamp,naiad_qpe,feco_route) $(call scripts,eco_finish.tcl report_final.tcl layer_rc.tcl), \
		$(call eco_final,naiad_qpe,$(eco_top_views)),$(ECO_NETLISTS)/naiad_qpe/final/naiad_qpe.def)

eco-layout: eco-sw-views eco-top

# pictures of release 1.2's final layout of both levels, from the ECO's final DEF
eco-images: eco-layout
	$(call level_image,naiad_sw,../feco/6_final.def,eco_routed)
	$(call level_image,naiad_qpe,../feco/6_final.def,eco_routed)
