TRIAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TRIAL_DIR)/../../flow/config.mk

export POST_GLOBAL_PLACE_TCL = $(TRIAL_DIR)/place.tcl
