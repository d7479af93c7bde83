include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the 1.25 GHz grade
export SDC_FILE = $(PROJECT)/constraints/pwfr_fast_func.sdc

# the grade's grid (specification, section Release 1.2): M9 as released, M8 at half the
# pitch, and own M6 straps over the memories other than the payload banks
export PDN_TCL = $(FLOW_SOURCE)/fast_pdn.tcl

# pair 0's pointer memory turned to face its logic
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/fast_macros.tcl
