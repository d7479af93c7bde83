include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the 1.25 GHz grade
export SDC_FILE = $(PROJECT)/constraints/pwfr_fast_func.sdc
