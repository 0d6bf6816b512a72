Trial spare_flops_unclocked
===========================

This trial takes every spare flip-flop off the clock tree. In the global
placement hook, after ``flow/place.tcl`` has built the islands, each of
the 206 spare flip-flops has its ``CLK`` moved from ``core_clk`` to the
tie-low net of its own island that has the fewest loads, so that no tie cell
drives more than eight pins. The tree builder then sees 206 fewer sinks. The
delta is ``trials/spare_flops_unclocked/delta.tcl`` (with the shared procedures in
``trials/spare_tie.tcl``). The run::

  scripts/run_trial.sh spare_flops_unclocked

took 394 s on 2 threads from route-11's ``2_floorplan.odb``. The control
is identical to route-11 at this stage, so its column is also the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - control
     - spare_flops_unclocked
     - difference
   * - total power, mW
     - 51.387
     - 47.092
     - -4.295 (-8.4%)
   * - clock tree buffers and gates, mW
     - 20.654
     - 17.440
     - -3.214 (-15.6%)
   * - register clock pins, mW
     - 9.944
     - 9.946
     - +0.001
   * - spares, mW
     - 1.069
     - 0.000
     - -1.069
   * - spare flip-flop clock pins, mW
     - 1.069
     - 0.000
     - -1.069
   * - rest (registers otherwise, macros, other), mW
     - 19.719
     - 19.706
     - -0.013
   * - worst setup slack, ns
     - 0.149
     - 0.079
     - -0.070
   * - worst hold slack, ns
     - 0.150
     - 0.148
     - -0.002
   * - standard cells
     - 56,453
     - 56,244
     - -209
   * - standard-cell area, um2
     - 887,044
     - 879,850
     - -7,194
   * - utilization, %
     - 60.47
     - 60.26
     - -0.21
   * - clock buffers
     - 1,657
     - 1,534
     - -123
   * - clock inverters
     - 286
     - 266
     - -20
   * - clock nets (leaf nets)
     - 1713 (1061)
     - 1610 (979)
     - -103 (-82)
   * - clock wire, um
     - 225,152
     - 210,061
     - -15,091
   * - core_clk sinks
     - 5,171
     - 4,965
     - -206
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.636 / 1.965 / 2.105
     - +0.000 / -0.023 / -0.049
   * - skew, ns
     - 0.518
     - 0.469
     - -0.049
   * - spare islands
     - 103
     - 103
     - +0
   * - spare flip-flops
     - 206
     - 206
     - +0
   * - spare reach to a flip-flop, um
     - 179.5
     - 179.5
     - +0.0
   * - spare reach to a gate, um
     - 154.0
     - 149.8
     - -4.2

The estimate falls by 4.30 mW (8.4%). The spare flip-flops' clock pins give
1.07 mW of it and the tree 3.21 mW (2.24 mW internal, 0.97 mW switching). The
tree loses 123 buffers, 20 inverters, 82 leaf nets and 15 mm of wire, because
the spare flip-flops sat on ungated leaves of their own across the whole core.
The estimate gives clock switching about 10% more than sign-off does (see
*Power estimate of trial layouts*), so sign-off would credit about 0.1 mW
less. The saving is larger than the 3.91 mW that the spares added from
route-10 to route-11, which also included other changes to the tree.

The power summary lists the 206 clock pins as static (tie), against their
sign-off activity of 2.4e8 toggles a second. Its other 2,745 changed pins are
tree and repair buffers whose reused names now sit on other nets.

The costs:

- Setup slack after the tree stage's repair is 0.079 ns, 0.070 ns below the
  control, still positive but further under the 0.2 ns repair margin. The
  tree differs in every leaf, so the repair ends elsewhere. Hold is unchanged.
- The insertion delay falls slightly and the skew improves by 0.049 ns.
- Area falls by 7,194 um2 (0.8%), from the smaller tree.
- The reach is unchanged for the flip-flops (179.5 um) and 4 um shorter for
  the gates, from a slightly different legalization.
- ``scripts/check_spares.tcl`` fails by design on every spare flip-flop
  (``clock not on a core_clk leaf``, 206 lines), since the plan changes
  that rule.

A change in metal that uses a spare flip-flop must bring the clock to it. A
leaf of the tree already drives 8 sinks, the kit's fanout limit, so the clock
cannot simply be joined to the nearest leaf. The change must instead make a
new leaf from the island's spare ``sg13g2_buf_8``, fed from a trunk net on
Metal4 or Metal5 under the trunk rule, and its arrival is not balanced by the
tree builder. That changes the tree's sinks and its balance, which the
specification's spare-cell plan was made to avoid, and the new register's
hold and the skew must be closed in metal.
