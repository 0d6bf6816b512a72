Trial spare_flops_gated_leaf
============================

In *spare_flops_gated* the tree builder balanced each spare clock gate as a
sink of its own and paid 15.6 mW for it. This trial adds the same gates after
the tree is built, so that the builder sees the base's sinks and never
balances a gate. Its ``config.mk`` points ``POST_CTS_TCL`` at the
trial's ``clock_tree.tcl``, which sources ``flow/clock_tree.tcl`` (early
branches, trunk rule and timing repair, as in the base) and then
``delta.tcl``. For each island the delta adds one ``sg13g2_lgcp_1``, puts
its ``CLK`` on the leaf of the island's first spare flip-flop in that
flip-flop's place, ties its ``GATE`` low, and clocks both flip-flops from its
``GCLK``. No leaf gains a load. The delta then assigns the trunk rule again,
legalizes (largest move 35.5 um, average 0.1 um) and reports the slack; the
timing repair is not run again. The run::

  scripts/run_trial.sh spare_flops_gated_leaf

took 367 s on 2 threads from route-11's ``2_floorplan.odb``. The control
is identical to route-11 at this stage, so its column is also the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - control
     - spare_flops_gated_leaf
     - difference
   * - total power, mW
     - 51.387
     - 50.491
     - -0.896 (-1.7%)
   * - clock tree buffers and gates, mW
     - 20.654
     - 20.628
     - -0.026 (-0.1%)
   * - register clock pins, mW
     - 9.944
     - 9.945
     - +0.000
   * - spares, mW
     - 1.069
     - 0.199
     - -0.871
   * - spare flip-flop clock pins, mW
     - 1.069
     - 0.000
     - -1.069
   * - rest (registers otherwise, macros, other), mW
     - 19.719
     - 19.720
     - +0.001
   * - worst setup slack, ns
     - 0.149
     - 0.128
     - -0.021
   * - worst hold slack, ns
     - 0.150
     - 0.150
     - +0.000
   * - standard cells
     - 56,453
     - 56,556
     - +103
   * - standard-cell area, um2
     - 887,044
     - 889,847
     - +2,803
   * - utilization, %
     - 60.47
     - 60.55
     - +0.08
   * - clock buffers
     - 1,657
     - 1,656
     - -1
   * - clock inverters
     - 286
     - 286
     - +0
   * - clock nets (leaf nets)
     - 1713 (1061)
     - 1815 (1063)
     - +102 (+2)
   * - clock wire, um
     - 225,152
     - 227,005
     - +1,853
   * - core_clk sinks
     - 5,171
     - 4,965
     - -206
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.636 / 1.986 / 2.109
     - +0.000 / -0.002 / -0.045
   * - skew, ns
     - 0.518
     - 0.473
     - -0.045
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
     - 154.0
     - +0.0

The estimate falls by 0.90 mW (1.7%). The spare flip-flops' clock pins save
1.07 mW, the gates' own clock pins cost 0.20 mW, and the tree is unchanged
within 0.03 mW. The power summary lists exactly the 206 spare clock pins as
changed by the trial (``gate_off``), beside the 44 pins in which the base
differs from eco-1. The 206 flip-flops leave the skew figure, because the
timer sees them as unclocked behind the tied enable, and the skew over the
remaining sinks falls by 0.045 ns because the latest sinks of the base were
spare flip-flops.

The costs:

- Setup slack is 0.128 ns, 0.021 ns below the control, from the legalization
  after the repair. A flow that adds the gates before the repair would
  recover it.
- Area grows by 2,803 um2 (0.3%), the 103 gates.
- Each net that now feeds a gate counts as a trunk net under the trunk-rule
  trace (752 trunk nets instead of 652), so 100 leaf nets would be routed on
  Metal4 and Metal5 at twice the minimum width. Their routing cost is not
  measured at this stage.
- The reach is unchanged. ``scripts/check_spares.tcl`` fails by design on
  every gate (``drives a load``) and every spare flip-flop (``clock not on
  a core_clk leaf``), 309 lines.

A change in metal that uses a flip-flop connects its gate's ``GATE`` to a
high level (the islands hold tie-low cells only, so one of the island's spare
inverters fed from a tie-low net) or to the change's own enable, and leaves
the tree as it is. The flip-flops then arrive one gate delay after their
leaf. With every gate's enable left open in memory,
``trials/spare_flops_gated_leaf/enabled.tcl`` measures::

  gates opened: 103
  spare flip-flops 206: arrival min 2.144 mean 2.218 max 2.317 ns
  other sinks 4965: arrival min 1.636 mean 1.986 max 2.109 ns
  skew over every sink: 0.681 ns
  spare flip-flops within 0.6 ns of the earliest other sink: 160 of 206

A flip-flop put to use would therefore arrive up to 0.21 ns after the latest
sink of the base, and with all gates open the skew over every sink would reach
0.68 ns, above the 0.6 ns limit of the specification. 160 of the 206
flip-flops arrive within 0.6 ns of the earliest sink (by 2.236 ns), so a
change can keep within the limit by taking its flip-flops from those islands,
and must check the hold of every path into them, since they capture later than
their neighbours.
