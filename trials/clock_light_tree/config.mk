include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../flow/config.mk)

# lighter tree
# Every buffer that the tree builder makes in the base is a sg13g2_buf_16, whose own internal
# power is larger than that of the load it drives. The leaves and the builder's top tree are
# sg13g2_buf_8 here, which keeps the insertion delay of the base, while sg13g2_buf_4 leaves made
# the tree 0.2 ns later than the builder balanced it for. The wider cluster diameter fills the
# leaves closer to the fanout limit of 8. Dummy loads are left out, since the latency spread on
# the base placement came out the same without them.
export CTS_ARGS := $(CTS_ARGS) -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_max_diameter 100 \
  -tree_buf sg13g2_buf_8 -dont_use_dummy_load
