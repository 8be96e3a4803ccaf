export PLATFORM = asap7

export NAIAD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NAIAD_SCRIPTS = $(NAIAD_ROOT)/flow/scripts
export NAIAD_BUILD ?= $(NAIAD_ROOT)/build

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(NAIAD_SCRIPTS)/layer_rc.tcl

# floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.16 1.08
export TAPCELL_TCL = $(NAIAD_SCRIPTS)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(NAIAD_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE = *sync*

# placement
export PRE_IO_PLACEMENT_TCL = $(NAIAD_SCRIPTS)/fixed_pins.tcl
export PIN_SHAPES = $(NAIAD_ROOT)/flow/pins/$(DESIGN_NAME).pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -corner_avoidance 1.0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NAIAD_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(NAIAD_SCRIPTS)/cell_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(NAIAD_SCRIPTS)/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(NAIAD_SCRIPTS)/place_checks.tcl

# clock tree
export SRAM_MASTERS = fakeram* fakeregfile*
# the buffer that drives the clock pins of one SRAM (post_cts.tcl)
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export PRE_CTS_TCL = $(NAIAD_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NAIAD_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(NAIAD_SCRIPTS)/pre_global_route.tcl
export GRT_HORIZONTAL_LAYERS = M2 M4 M6
export GRT_HORIZONTAL_ADJUSTMENT = 0.15
export POST_GLOBAL_ROUTE_TCL = $(NAIAD_SCRIPTS)/report_route.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(NAIAD_SCRIPTS)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(NAIAD_SCRIPTS)/report_final.tcl
export SKIP_REPORT_METRICS = 1

include $(NAIAD_ROOT)/flow/spares.mk
