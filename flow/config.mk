PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# design
export DESIGN_NAME = spc
export DESIGN_NICKNAME = spc
export PLATFORM = asap7
export SPURS ?= 3
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = SPURS $(SPURS)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 889
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export SDC_FILE_FLOW = $(SDC_FILE)

# SRAM macros
export MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# corners and threshold voltages
# LVT is named first, so flops and clock buffers are LVT and SLVT only serves repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map (FAx1, HAxp5) gives slow multipliers at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# The quarter-wave, window and seed tables are read-only and map to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
# The outline is derived from the synthesis at SPURS = 3 (runs/first_synthesis.rst).
export DIE_AREA = 0 0 161.892 225.720
export CORE_AREA = 1.080 1.080 160.812 224.640
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supplies.tcl

# scan and cloning
export SCAN_CHAINS = 8
export SCAN_ACLK_CHAIN = 7
export CLONE_MODULES = u_sample_path u_tracker
export CLONE_MAX_LOADS = 16

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The tree's leaf buffers are BUFx4f over clusters of up to 16 flops within
# 40 um. With the builder's own choice of BUFx12 over about ten flops each, the
# tree drew 7.2 mW at TT, more than half of it in the leaf buffers. Clusters of
# 24 within 60 um saved 0.2 mW more but reached 79 ps of clock-pin slew at TT
# after global routing, over the kit's 60 ps. CTS_BUF_LIST still names the
# buffer that the post-tree step puts at the SRAMs and on aclk.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
	-sink_clustering_buffer BUFx4f_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Repair aims past zero by the margins that the first routed design lost
# against its global-route estimate: 26 ps of setup at SS, 12 ps of hold at FF
# in func and 15 ps in shift, and 20% of slew (runs/first_signoff.rst).
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100
# Repair clones no gates, since a gate's clone is one more load on registers that
# the cloning hook has already brought down to 16.
export SKIP_GATE_CLONING = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
# The stock report's static drop runs with OpenSTA's default activity, which
# gives 425 mW where the workload gives 84 mW, and printed 14% on VDD against
# the sign-off's 1.34% (runs/release_1_0_1.rst). Left empty, the report skips
# it, and the drop is judged by the sign-off alone.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
