# clock tree
# CTS_ARGS replaces every option of the tree builder, so the leaf size is given here: no leaf
# drives more than 8 sinks, the kit's fanout limit. The trunk rule is assigned by the hook, so
# the builder applies none of its own.
# A sg13g2_buf_16 in the tree draws more internal power than the load it drives, so the leaves
# and the builder's own tree buffers are sg13g2_buf_8, which keep the insertion delay. Leaves
# of sg13g2_buf_4 made the tree later than the builder had balanced it. The cluster diameter
# of 100 um fills the leaves closer to 8 sinks, and without dummy loads the latency spread
# stayed the same.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_max_diameter 100 -tree_buf sg13g2_buf_8 \
  -dont_use_dummy_load
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# timing repair after the tree
# The stock repair would run before the hook has built the early branches and read the
# constraints again, so it is skipped and the hook repairs instead. Setup is repaired to
# 0.2 ns, since sign-off takes 12% more wire capacitance at the slow corner than the flow.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.2

# hold margin
# Hold slack fell by about 0.1 ns from the global-route estimate to the extracted layout at
# the fast corner, so hold is repaired to 0.15 ns at both repair steps.
export HOLD_SLACK_MARGIN = 0.15
