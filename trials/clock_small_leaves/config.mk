include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../flow/config.mk)

# leaf buffers
# Every leaf of the base tree is a sg13g2_buf_16 that drives 4.9 sinks on average, and its own
# internal power is three quarters of the leaf level. A sg13g2_buf_4 drives a full leaf of 8
# clock pins and 150 um of wire at about 0.12 ns slew at the slow corner. The wider cluster
# diameter fills the leaves closer to the fanout limit of 8, so fewer leaves are built.
export CTS_ARGS := $(CTS_ARGS) -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_max_diameter 100
