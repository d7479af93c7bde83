FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_SOURCE)/..)

export DESIGN_NAME = pwfr
export DESIGN_NICKNAME = pwfr
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT)/constraints/pwfr_func.sdc
export FLOW_SETTINGS = $(FLOW_SOURCE)/floorplan.cfg

# cells
# LVT first: it gives the flops. SLVT is read for the clock trees' buffers only (the
# Makefile bars its other cells).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# memories
MEMORIES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core's width and height were frozen with the RTL at e77cd66, so that an RTL change
# moves the utilization and not the die. An empty FROZEN_CORE derives them from the netlist.
export FROZEN_CORE ?= 218.862 273.51
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SOURCE)/pins.tcl
export PIN_ORDER_DIR = $(FLOW_SOURCE)/pins
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scan_swap.tcl
export SCAN_EXCLUDE = $(FLOW_SOURCE)/scan_exclude.txt
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/clock_roots.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE)/layer_rc.tcl
