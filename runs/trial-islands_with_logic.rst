Trial islands_with_logic
========================

This trial drops every spare island, with all its cells and tie nets, that has
no logic cell within 220 um of its centre after global placement (Manhattan
distance between cell centres, as the spare check measures the reach). Such an
island is the nearest island of no logic cell within the reach limit, so the
reach of every logic cell stays as it is, and an island that no change can
reach costs its flip-flops' clock pins and its share of the tree for nothing.

The delta is ``trials/islands_with_logic/delta.tcl``, applied by the
trial's ``place.tcl`` after ``flow/place.tcl`` in the global placement
hook (``POST_GLOBAL_PLACE_TCL`` in the trial's ``config.mk``). The run::

  scripts/run_trial.sh islands_with_logic

took 332 s on 2 threads from route-11's ``2_floorplan.odb``.

No island was dropped::

  islands dropped for want of logic within 220.0 um: 0 of 103

Every island has logic within 220 um of its centre. The nearest logic cell is
at most 186 um away (island c00_r00, at the south-west corner), and 11 islands
have none within 75 um, half the grid pitch, all of them on the south and
north edges of the core and the west and east columns. The trial's databases
are therefore identical to the control's from ``3_1_place_gp_skip_io`` to
``4_cts`` (same SHA-1), and so are its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - control
     - islands_with_logic
     - difference
   * - total power, mW
     - 51.387
     - 51.387
     - +0.000 (+0.0%)
   * - clock tree buffers and gates, mW
     - 20.654
     - 20.654
     - +0.000 (+0.0%)
   * - register clock pins, mW
     - 9.944
     - 9.944
     - +0.000
   * - spares, mW
     - 1.069
     - 1.069
     - +0.000
   * - spare flip-flop clock pins, mW
     - 1.069
     - 1.069
     - +0.000
   * - rest (registers otherwise, macros, other), mW
     - 19.719
     - 19.719
     - +0.000
   * - worst setup slack, ns
     - 0.149
     - 0.149
     - +0.000
   * - worst hold slack, ns
     - 0.150
     - 0.150
     - +0.000
   * - standard cells
     - 56,453
     - 56,453
     - +0
   * - standard-cell area, um2
     - 887,044
     - 887,044
     - +0
   * - utilization, %
     - 60.47
     - 60.47
     - +0.00
   * - clock buffers
     - 1,657
     - 1,657
     - +0
   * - clock inverters
     - 286
     - 286
     - +0
   * - clock nets (leaf nets)
     - 1713 (1061)
     - 1713 (1061)
     - +0 (+0)
   * - clock wire, um
     - 225,152
     - 225,152
     - +0
   * - core_clk sinks
     - 5,171
     - 5,171
     - +0
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.636 / 1.988 / 2.154
     - +0.000 / +0.000 / +0.000
   * - skew, ns
     - 0.518
     - 0.518
     - +0.000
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

The drop step itself is exercised by *islands_serving_logic*, which uses the
same removal with a criterion that does drop islands.

At the 220 um limit this plan saves nothing, and a smaller radius would drop
islands that some logic cell has as its nearest, which changes the reach.
