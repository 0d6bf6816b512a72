TRIAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TRIAL_DIR)/../../flow/config.mk

# spares of the plan: islands that serve logic, flip-flops off the tree
export POST_GLOBAL_PLACE_TCL = $(TRIAL_DIR)/../islands_serving_unclocked/place.tcl

# tree of the plan, as in trial clock_light_tree
export CTS_ARGS := $(CTS_ARGS) -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_max_diameter 100 \
  -tree_buf sg13g2_buf_8 -dont_use_dummy_load
