include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
include $(FLOW_SOURCE)/fast_config.mk

# the grade's constraints after the tree
export BACKEND_SDC_FILE = $(PROJECT)/constraints/pwfr_fast_func.sdc
