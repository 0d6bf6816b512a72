TRIAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TRIAL_DIR)/../../flow/config.mk

export POST_CTS_TCL = $(TRIAL_DIR)/clock_tree.tcl
