Clock tree power on eco-1
=========================

The clock tree of eco-1 (release 1.3) was read from its final database,
level by level below the clock ports, together with the per-instance power
of its sign-off run (typical corner, extracted parasitics, workload
activity)::

  openroad -no_init -exit -threads 1 -python scripts/clock_topology.py <sign-off run folder>

A tree cell is any buffer, inverter, delay cell, dummy load or clock gate on
the trace from ``core_clk`` or ``reg_clk``. Its switching power includes the
wire and the input pins that it drives, so the leaf level carries the clock
pins of the registers. The internal power of the registers' own clock pins
stays with the registers. The tree cells take 19.99 mW of the block's
50.68 mW: 19.85 mW on ``core_clk`` and 0.14 mW on ``reg_clk``.

Levels
------

Level 1 is the root buffer at the ``core_clk`` pin. A cell has the level of
the net it drives, and a dummy load the level below the net it hangs on.
Fanout counts the input pins of every net of the level. Wire is the routed
centre-line length of the nets that the level drives, so the trunk lengths
come out about 0.9 mm under the trunk check's figures, which count the end
extensions of each segment.

.. list-table::
   :header-rows: 1

   * - level
     - cells by size
     - roles
     - mean fanout
     - sinks driven
     - Metal2–3 (mm)
     - Metal4–5 (mm)
     - power (mW)
   * - 1
     - 1 buf_16
     - 1 branch
     - 4.0
     - 0
     - 0.00
     - 1.06
     - 0.043
   * - 2
     - 2 buf_16, 1 buf_2, 1 dlygate
     - 1 branch, 3 repeaters
     - 1.5
     - 0
     - 0.00
     - 0.81
     - 0.071
   * - 3
     - 5 buf_16, 1 dlygate
     - 3 branches, 3 repeaters
     - 1.5
     - 0
     - 0.00
     - 2.77
     - 0.173
   * - 4
     - 9 buf_16
     - 6 branches, 3 repeaters
     - 1.8
     - 0
     - 0.00
     - 6.31
     - 0.319
   * - 5
     - 12 buf_16, 4 buf_8
     - 7 branches, 4 repeaters, 4 leaves, 1 dummy
     - 1.9
     - 8 SRAM
     - 0.11
     - 5.08
     - 0.401
   * - 6
     - 17 buf_16, 3 gates
     - 11 branches, 6 repeaters, 3 gates
     - 1.6
     - 0
     - 0.00
     - 2.50
     - 0.433
   * - 7
     - 28 buf_16, 5 gates
     - 21 branches, 6 repeaters, 5 gates, 1 dummy
     - 2.3
     - 0
     - 0.00
     - 6.87
     - 0.637
   * - 8
     - 45 buf_16, 16 buf_8, 13 gates
     - 40 branches, 5 repeaters, 16 leaves, 13 gates
     - 2.7
     - 72
     - 0.71
     - 9.14
     - 0.754
   * - 9
     - 119 buf_16, 6 gates
     - 58 branches, 1 repeater, 60 leaves, 6 gates
     - 4.4
     - 299
     - 8.91
     - 18.02
     - 0.969
   * - 10
     - 136 buf_16, 93 gates, 26 inv_1
     - 88 branches, 48 leaves, 93 gates, 26 dummies
     - 2.6
     - 240
     - 7.81
     - 12.78
     - 0.921
   * - 11
     - 305 buf_16, 32 gates, 17 inv_1
     - 125 branches, 180 leaves, 32 gates, 17 dummies
     - 3.3
     - 748
     - 15.69
     - 18.06
     - 1.289
   * - 12
     - 352 buf_16, 21 inv_1
     - 96 branches, 256 leaves, 21 dummies
     - 5.5
     - 1,402
     - 28.10
     - 33.23
     - 3.110
   * - 13
     - 476 buf_16, 18 buf_4, 50 inverters
     - 481 leaves, 63 dummies
     - 5.5
     - 2,402
     - 29.74
     - 3.23
     - 9.393
   * - 14
     - 54 buf_16, 31 buf_8, 169 inverters
     - 254 dummies
     - none
     - 0
     - 0.00
     - 0.00
     - 1.337
   * - all
     - 2,068 cells
     -
     -
     - 5,171
     - 91.07
     - 119.89
     - 19.850

Every buffer that the tree builder placed in a clock path is a
``sg13g2_buf_16``, and only its dummy loads are smaller. The builder
characterizes the wire with the buffer of the largest load limit in its
list, and its default derate of the load limit picks the strongest buffer
for the leaves as well. Levels 12 and 13 hold most register leaves and take
12.5 mW.

Roles
-----

A branch drives two or more tree cells, a repeater exactly one, and a leaf
only sinks. The clock gates and the cells below them toggle only when
enabled, which the workload's activity carries into their power.

.. list-table::
   :header-rows: 1

   * - role
     - cells
     - cells by size
     - tree cells driven
     - below a gate
     - power (mW)
     - of it below a gate (mW)
   * - branch
     - 457
     - 457 buf_16
     - 2 for 277 cells, 4 for 85, 7 for 42, up to 8
     - 258
     - 7.156
     - 0.367
   * - repeater
     - 31
     - 28 buf_16, 1 buf_2, 2 dlygate
     - 1
     - 0
     - 0.646
     - 0.000
   * - leaf
     - 1,045
     - 1,007 buf_16, 20 buf_8, 18 buf_4
     - 0
     - 608
     - 10.077
     - 0.718
   * - clock gate
     - 152
     - 152 slgcp_1
     - 1
     - 152
     - 0.344
     - 0.344
   * - dummy load
     - 383
     - 69 buf_16, 31 buf_8, 283 inverters
     - 0
     - 102
     - 1.628
     - 0.002

.. list-table::
   :header-rows: 1

   * - leaves
     - cells
     - sinks
     - sinks per leaf
     - leaves with 1–3 sinks
     - leaves with 8 sinks
     - power (mW)
   * - ungated
     - 437
     - 2,154
     - 4.93
     - 149
     - 119
     - 9.359
   * - below a clock gate
     - 608
     - 3,017
     - 4.96
     - 8
     - 0
     - 0.718

The names tell where the cells come from. The tree builder made 1,422 of
the ``clkbuf_*`` cells of ``core_clk``: 437 register-cluster buffers
(``clkbuf_leaf_*``, 9.968 mW) and 984 buffers of the top tree and of the
152 gated nets (5.694 mW), and a register split. It also made 49
latency-balance buffers (``delaybuf_*``, all buf_16, 1.215 mW) and the 383
dummy loads. The flow's own hook added the port roots, the early branches
(0.801 mW), two fanout splits and 18 buf_4 leaves for registers on trunk
nets.

Why there are so many buffers
-----------------------------

The 1,447 ``clkbuf_*`` cells are not twice the leaves. Of the 1,533
buffers and delay cells of ``core_clk`` that drive a net, 1,045 are leaves,
457 are branches and only 31 are repeaters, so wire length and slew add
almost no buffers. The count comes from three causes:

* The leaves are little more than half full. The 5,171 sinks need 647
  leaves of 8, and 1,045 were built at 4.9 sinks each. Each of the 152 gated
  nets (4 to 74 sinks) is clustered on its own and splits into leaves of
  mostly 4 to 6, which gives 608 leaves for 3,017 sinks. On the ungated
  tree the builder's 50 um cluster diameter closes clusters early, and 149
  of its 437 leaves drive 3 sinks or fewer.
* The top tree is an H-tree, which branches by two: 277 of the 457 branches
  drive exactly two cells. A binary tree above n clusters has about n - 1
  branch buffers.
* Each gated net has a tree of its own, with a buf_16 at its top below the
  gate (258 branch cells below the gates).

The power does not follow the count. The gated part of the tree is cheap
(1.43 mW for 1,120 cells), since the gates are mostly closed. The ungated
part takes 18.4 mW, and there every buffer that the builder made is a
buf_16, whose own internal power is larger than the power of the load that
it drives. The 437 ungated leaves take 9.36 mW, 7.15 mW of it internal, and
each of their inputs loads the branch above with 17 fF, more than the clock
pins of the five registers that a leaf drives on average. The buf_16 dummy
loads add 1.19 mW for no function.

Trials
------

Two trials were run from the floorplan to the tree stage with the control
trial's method, on 2 threads. The first makes the register leaves buf_4 and
fills them with a 100 um cluster diameter. The second makes the leaves and
the builder's tree buffers buf_8, with the same diameter and no dummy
loads. Power is the tree-stage estimate on the workload, and insertion delay
and skew are at the slow corner with the derate, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - total power (mW)
     - tree (mW)
     - insertion delay max (ns)
     - skew (ns)
     - worst setup slack (ns)
     - record
   * - control (base)
     - 51.387
     - 20.654
     - 2.154
     - 0.518
     - 0.149
     - *Trial control*
   * - clock_small_leaves
     - 42.879
     - 12.269
     - 2.357
     - 0.645
     - 0.014
     - :doc:`trial-clock_small_leaves`
   * - clock_light_tree
     - 43.227
     - 12.534
     - 2.193
     - 0.463
     - 0.195
     - :doc:`trial-clock_light_tree`

The buf_4 leaves cut the most power but delay the clock gates, which the
builder balances as sinks, by up to 0.26 ns. The skew then exceeds its limit
and the front-end branch, which follows the latest sink, leaves the DAC
outputs 14 ps of setup slack. The buf_8 tree saves 8.2 mW of the block's
51.4 mW and keeps every clock figure of the base, so it is the one to take
to a routed build.
