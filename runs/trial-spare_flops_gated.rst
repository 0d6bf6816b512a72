Trial spare_flops_gated
=======================

This trial keeps the spare flip-flops on the tree but stops their clock. In
the global placement hook, after ``flow/place.tcl`` has built the islands,
each island gets one ``sg13g2_lgcp_1`` (``spare_<island>_gate0``) with its
``CLK`` on ``core_clk`` and its ``GATE`` on a tie-low net of the island,
and its ``GCLK`` clocks the island's two spare flip-flops. The gate is not
dont_touch, because the tree builder stops on a dont_touch sink. A change
would wire ``GATE`` high, or to its own enable, and use the flip-flops
without touching the tree. The delta is ``trials/spare_flops_gated/delta.tcl``.
The run::

  scripts/run_trial.sh spare_flops_gated

took 415 s on 2 threads from route-11's ``2_floorplan.odb``. The control
is identical to route-11 at this stage, so its column is also the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - control
     - spare_flops_gated
     - difference
   * - total power, mW
     - 51.387
     - 66.183
     - +14.796 (+28.8%)
   * - clock tree buffers and gates, mW
     - 20.654
     - 36.287
     - +15.633 (+75.7%)
   * - register clock pins, mW
     - 9.944
     - 9.946
     - +0.001
   * - spares, mW
     - 1.069
     - 0.198
     - -0.871
   * - spare flip-flop clock pins, mW
     - 1.069
     - 0.000
     - -1.069
   * - rest (registers otherwise, macros, other), mW
     - 19.719
     - 19.751
     - +0.032
   * - worst setup slack, ns
     - 0.149
     - 0.085
     - -0.064
   * - worst hold slack, ns
     - 0.150
     - 0.148
     - -0.002
   * - standard cells
     - 56,453
     - 57,680
     - +1,227
   * - standard-cell area, um2
     - 887,044
     - 938,569
     - +51,525
   * - utilization, %
     - 60.47
     - 61.96
     - +1.49
   * - clock buffers
     - 1,657
     - 2,715
     - +1,058
   * - clock inverters
     - 286
     - 311
     - +25
   * - clock nets (leaf nets)
     - 1713 (1061)
     - 2896 (1186)
     - +1183 (+125)
   * - clock wire, um
     - 225,152
     - 254,895
     - +29,743
   * - core_clk sinks
     - 5,171
     - 4,965
     - -206
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.810 / 2.095 / 2.301
     - +0.174 / +0.107 / +0.147
   * - skew, ns
     - 0.518
     - 0.491
     - -0.027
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
     - 191.3
     - +11.8
   * - spare reach to a gate, um
     - 154.0
     - 167.3
     - +13.3

The estimate rises by 14.80 mW (28.8%). The flip-flops' clock pins are static,
as intended, and the 103 gates' own clock pins cost 0.20 mW, but the tree
grows by 15.63 mW (13.0 mW internal, 2.6 mW switching).

The cause is the tree builder's handling of a clock gate. It treats each gate
as a sink of the same class as the RTL clock gates, builds those sinks a tree
of their own, and balances their arrival against the register tree by
inserting delay buffers above them, counting the subtree below each gate.
The class grew from 152 to 255 sinks, its leaf buffers from 38 to 64 and its
dummy loads from 2 to 41, and the delay buffers (``delaybuf_*_core_clk``,
all ``sg13g2_buf_16``) from 49 to 880. Below each gate the builder also made
a tree of three ``sg13g2_buf_16`` for its two flip-flops (309 in all). Those
are static behind the closed gate, but the delay chains above the gates toggle
at the full clock rate.

The gates and flip-flops pass the tree's sink handling and the fanout limit
as far as the flow checks them: no clock net drives more than 8 loads, the
hook split nothing for them, and every spare flip-flop hangs from a
``sg13g2_buf_16`` leaf of its gate's subtree. The timer sees the flip-flops
as unclocked, because the tied enable holds ``GCLK`` low, so they are
not among the 4,965 sinks of the skew figure. Every net that feeds a gate
becomes a trunk net under the trunk-rule trace, which raises the trunk nets
from 652 to 1,710.

The other costs:

- Setup slack after the repair is 0.085 ns, 0.064 ns below the control.
- The insertion delay rises to 1.810 / 2.095 / 2.301 ns (the maximum within
  the 2.7 ns limit) and the skew improves slightly.
- Area rises by 51,525 um2 (5.8%) and utilization by 1.5 points.
- The reach grows to 191.3 um for a flip-flop and 167.3 um for a gate, both
  to one of the new delay buffers (``delaybuf_472_core_clk``), which the
  spare check counts as a standard cell. It stays within 220 um.
- ``scripts/check_spares.tcl`` fails by design on every gate (``unused
  spare ... drives a load``, 103 lines).

A change in metal that uses a flip-flop must connect its gate's ``GATE`` to
a high level or to the change's own enable. The islands have tie-low cells
only, so a high level costs one of the island's spare inverters, fed from a
tie-low net. With every gate's enable left open in memory, so that the timer
passes the clock, ``trials/spare_flops_gated_leaf/enabled.tcl`` measures the
arrival at the flip-flops behind the gates::

  gates opened: 103
  spare flip-flops 206: arrival min 3.990 mean 4.142 max 4.349 ns
  other sinks 4965: arrival min 1.810 mean 2.095 max 2.301 ns
  skew over every sink: 2.539 ns
  spare flip-flops within 0.6 ns of the earliest other sink: 0 of 206

The builder balanced the gates' clock pins with the registers, so the
flip-flops behind them arrive about 2 ns late, far outside the 0.6 ns skew
window. As built here, the plan costs far more power than it saves, and its
flip-flops cannot be used without repairing the clock in metal.
The trial *spare_flops_gated_leaf* adds the same gates after the tree is
built, so that the builder never balances them.
