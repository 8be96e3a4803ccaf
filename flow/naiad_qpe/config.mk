export DESIGN_NAME = naiad_qpe
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# netlist, constraints and the placed partition's views
export SYNTH_NETLIST_FILES = $(NAIAD_QPE_NETLIST)
export SDC_FILE = $(NAIAD_QPE_SDC)
export NAIAD_SDC_FILE = $(NAIAD_QPE_SDC)
export PARTITION_VIEWS = $(NAIAD_BUILD)/naiad_sw/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PARTITION_VIEWS)/naiad_sw.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/naiad_sw_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/naiad_sw_FF.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/../final/naiad_sw.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(NAIAD_BUILD)/floorplan/naiad_qpe.mk
export FLOORPLAN_SIZE_FILE = $(NAIAD_BUILD)/floorplan/sizes.tcl
export FOOTPRINT_TCL = $(NAIAD_SCRIPTS)/naiad_qpe_floorplan.tcl
export PDN_TCL = $(NAIAD_SCRIPTS)/naiad_qpe_pdn.tcl
export POST_PDN_TCL = $(NAIAD_SCRIPTS)/naiad_qpe_post_pdn.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16
export SCAN_CHAINS = 12 13 14 15
export SCAN_CHAIN_SIDE = bottom

# placement
export PLACE_DENSITY = 0.60
export EAST_STRIP_INSTANCES = u_pwr_seq.egress_iso_en* u_counters.egress_* u_iso_m_axis_* u_egress_reset_sync.*
export POST_GLOBAL_PLACE_TCL = $(NAIAD_SCRIPTS)/naiad_qpe_strip_release.tcl

# clock tree
export LEVEL_POST_CTS_TCL = $(NAIAD_SCRIPTS)/naiad_qpe_post_cts.tcl
export CLOCK_PORT_BUFFERS = clk_core BUFx12f_ASAP7_75t_R pclk BUFx6f_ASAP7_75t_R

# ECO
export ECO_SETUP_MARGIN = 10

# reports
export PWR_NETS_VOLTAGES = VDD_AO $(VOLTAGE)
