# compact derivative (Specification, Compact derivative)

# outline
# The core is the largest on the site and row grid at 1.6:1 whose die, with the base's margins,
# stays within the specification's die area.
export CORE_WIDTH_UM = 2105.76
export CORE_HEIGHT_UM = 1307.88
export CORE_TARGET_UTILIZATION = 0.652

# lane channels
# A lane channel of the base holds about 35,000 um2 of the lane's pipeline, its memory tie-offs,
# clock leaves and one spare island. The channel keeps that area at 62% of its rows.
export LANE_CHANNEL_UM = 90

# placement
# The free rows average about 60% once routed, against 41% in the base.
export PLACE_DENSITY = 0.68

# timing repair
# At the base's margin of 0.2 ns a path through the hit merger, in the denser spine, missed
# setup by 0.07 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.3

# memory keep-outs
export MACRO_KEEPOUT_RING = 1

# clock tree
# A clock net whose loads lie more than 200 um apart across the rows, with a memory between
# them, is split.
export LEAF_SPAN_UM = 200

# The tree builder padded the branches of the compact outline up to 0.35 ns past the ones it
# left unpadded, which put the tree's mean 0.2 ns later than the base's. Its delay buffers are
# taken out where every sink below stays within the tree's earliest arrival.
export TREE_TRIM = 1

# The front-end branch follows the tree's mean, at most 0.1 ns before it.
export FRONT_END_LEAD_NS = 0.10

# scan ports
# Their hops get shift's hold budget at the tree stage and are repaired to 0.15 ns there.
export SHIFT_HOLD_MARGIN = 0.15

# scan outputs
export SCAN_OUT_DELAY_CELL = sg13g2_dlygate4sd3_1

# DAC outputs
# The repair after global routing leaves the nets from the DAC registers to their pins alone.
export DAC_OUTPUTS_HELD = 1
