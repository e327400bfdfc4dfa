export MOOREA_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export MOOREA_ROOT := $(abspath $(MOOREA_FLOW)/..)

export DESIGN_NAME = moorea_imp
export DESIGN_NICKNAME = moorea_imp
export PLATFORM = asap7
export NUM_CORES = 8

# design sources, the behavioural SRAM models in rtl/models stay out
export MOOREA_RTL ?= $(sort $(wildcard $(MOOREA_ROOT)/rtl/*.sv) $(wildcard $(MOOREA_ROOT)/rtl/cells/*.sv))
export VERILOG_FILES = $(MOOREA_RTL)
export SYNTH_HDL_FRONTEND = slang
export MOOREA_SDC = $(MOOREA_ROOT)/constraints/func.sdc
export SDC_FILE = $(MOOREA_SDC)

# macros
export MOOREA_LIB_DIR ?= $(MOOREA_ROOT)/build/flow/lib
export MOOREA_MACROS = fakeram_256x128 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MOOREA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MOOREA_MACROS),$(MOOREA_LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 888
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(MOOREA_FLOW)/synthesis.tcl
export ADDER_MAP_FILE :=

# floorplan, an L whose northeast notch belongs to the torus router
# the outline holds the scan netlist of the frozen RTL (26,690 um2 of cells, 12,462 um2 of
# SRAMs) at 53% of the L
export DIE_AREA = 0 0 317.682 317.79
export CORE_AREA = 2.16 2.16 315.522 315.63
export MOOREA_NOTCH_WIDTH = 0.45
export MOOREA_NOTCH_HEIGHT = 0.55
export MOOREA_UTILIZATION = 0.53
export POST_FLOORPLAN_TCL = $(MOOREA_FLOW)/floorplan.tcl
export PDN_TCL = $(MOOREA_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MOOREA_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# the cells spread to 60% at most, because at 62% the global route of run r28 overflowed
# on M4 and M6 in the channel between the tower and plate banks and the leg above it
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MOOREA_FLOW)/place.tcl
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# clock tree
# settings of the stage's tree builder call, which builds nothing, since cts.tcl builds all
# 13 trees itself before it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
	-buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MOOREA_FLOW)/cts.tcl
export POST_CTS_TCL = $(MOOREA_FLOW)/cts.tcl

# routing
# repair at global route in the session that built the route, where each move reroutes
# only its own nets
export SKIP_INCREMENTAL_REPAIR = 0
export SETUP_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(MOOREA_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MOOREA_FLOW)/global_route_post.tcl
# slew and capacitance margin of the repair after hold repair, in percent
export MOOREA_GRT_SLEW_MARGIN = 20

# ECO on the routed database
# the clock slew limit of 60 ps is judged at TT; the routed clock nets read about the same
# at SS, where the repair measures them
export MOOREA_REPAIR_CLOCK_SLEW = 60
export MOOREA_REPAIR_SETUP_MARGIN = 10
