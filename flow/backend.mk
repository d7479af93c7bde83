include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The memories' clock pins come off the clock net for the build (cts_setup.tcl) and go onto
# the register tree after it (cts_repair.tcl). The tree's cells and limits are the tool's
# options, given with the tools.
export PRE_CTS_TCL = $(FLOW_SOURCE)/cts_setup.tcl

# repair after the tree
# Port budgets count from the mean clock arrival, so the constraints are read again once the
# tree stands, and timing is repaired against them in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)/cts_repair.tcl
export BACKEND_SDC_FILE = $(PROJECT)/constraints/pwfr_func.sdc
export HOLD_SLACK_MARGIN = 5
export SHIFT_SDC_FILE = $(PROJECT)/constraints/pwfr_shift.sdc
export SHIFT_HOLD_MARGIN = 15
export ROUTED_HOLD_MARGIN = 3
export SETUP_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route_figures.tcl
