Trial islands_serving_unclocked
===============================

This trial combines the two deltas that the earlier figures support for power:
the islands that are no logic cell's nearest are dropped as in
*islands_serving_logic*, and the spare flip-flops of the remaining islands have
their clocks tied low as in *spare_flops_unclocked*. Its ``place.tcl`` sources
``flow/place.tcl`` and then both trials' ``delta.tcl``. The run::

  scripts/run_trial.sh islands_serving_unclocked

took 436 s on 2 threads from route-11's ``2_floorplan.odb``. It dropped the
same 5 islands and tied the clocks of the other 196 spare flip-flops. The
control is identical to route-11 at this stage, so its column is also the
base's.

.. list-table::
   :header-rows: 1

   * - figure
     - control
     - spare_flops_unclocked
     - islands_serving_unclocked
     - difference
   * - total power, mW
     - 51.387
     - 47.092
     - 47.035
     - -4.351 (-8.5%)
   * - clock tree buffers and gates, mW
     - 20.654
     - 17.440
     - 17.383
     - -3.271 (-15.8%)
   * - register clock pins, mW
     - 9.944
     - 9.946
     - 9.946
     - +0.001
   * - spares, mW
     - 1.069
     - 0.000
     - 0.000
     - -1.069
   * - spare flip-flop clock pins, mW
     - 1.069
     - 0.000
     - 0.000
     - -1.069
   * - rest (registers otherwise, macros, other), mW
     - 19.719
     - 19.706
     - 19.707
     - -0.012
   * - worst setup slack, ns
     - 0.149
     - 0.079
     - 0.194
     - +0.045
   * - worst hold slack, ns
     - 0.150
     - 0.148
     - 0.146
     - -0.004
   * - standard cells
     - 56,453
     - 56,244
     - 56,092
     - -361
   * - standard-cell area, um2
     - 887,044
     - 879,850
     - 877,729
     - -9,315
   * - utilization, %
     - 60.47
     - 60.26
     - 60.20
     - -0.27
   * - clock buffers
     - 1,657
     - 1,534
     - 1,527
     - -130
   * - clock inverters
     - 286
     - 266
     - 257
     - -29
   * - clock nets (leaf nets)
     - 1713 (1061)
     - 1610 (979)
     - 1606 (976)
     - -107 (-85)
   * - clock wire, um
     - 225,152
     - 210,061
     - 209,597
     - -15,555
   * - core_clk sinks
     - 5,171
     - 4,965
     - 4,965
     - -206
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.636 / 1.965 / 2.105
     - 1.635 / 1.966 / 2.119
     - -0.001 / -0.022 / -0.035
   * - skew, ns
     - 0.518
     - 0.469
     - 0.483
     - -0.035
   * - spare islands
     - 103
     - 103
     - 98
     - -5
   * - spare flip-flops
     - 206
     - 206
     - 196
     - -10
   * - spare reach to a flip-flop, um
     - 179.5
     - 179.5
     - 179.5
     - +0.0
   * - spare reach to a gate, um
     - 154.0
     - 149.8
     - 157.4
     - +3.4

The difference column is against the control. The estimate falls by 4.35 mW
(8.5%), of which 4.30 mW comes with the unclocked flip-flops alone. The 5
dropped islands save a further 0.06 mW and 2,121 um2 of area, which is within
the spread of a rebuilt tree.

Setup slack after the repair is 0.194 ns, where the unclocked trial alone
ended at 0.079 ns and the control at 0.149 ns. The spread of the repair between
rebuilt trees is therefore about 0.1 ns, and the unclocked trial's lower
slack is not a cost of the plan. Hold is 0.146 ns. The skew improves by 0.035
ns and the maximum insertion delay by 0.035 ns. The reach is 179.5 um to a
flip-flop and 157.4 um to a gate, within 220 um, and
``scripts/check_spares.tcl`` fails by design on every tied clock (196 lines).

A change in metal that uses a spare flip-flop must bring the clock to it, as in
*spare_flops_unclocked*: a new leaf from the island's spare ``sg13g2_buf_8``
fed from a trunk net on Metal4 or Metal5, since every leaf of the tree already
drives 8 sinks. This changes the tree's sinks and balance, which the plan of
the base was made to avoid.
