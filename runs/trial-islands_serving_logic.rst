Trial islands_serving_logic
===========================

The 220 um criterion of *islands_with_logic* dropped no island, so this trial
thins the islands by a criterion that keeps every logic cell's nearest island.
After global placement, each logic cell is assigned the island whose centre is
nearest to its own (Manhattan distance), and every island assigned no cell is
dropped with all its cells and tie nets. The spare flip-flops of the remaining
islands stay on ``core_clk`` leaves as in the base, so this is the plan with
fewer islands only. The delta is ``trials/islands_serving_logic/delta.tcl``,
applied after ``flow/place.tcl`` in the global placement hook. The run::

  scripts/run_trial.sh islands_serving_logic

took 403 s on 2 threads from route-11's ``2_floorplan.odb``, and dropped 5
of the 103 islands, all at the corners and edges of the core::

  islands dropped as no logic cell's nearest: 5 of 103
  dropped islands: c00_r00 c03_r00 c09_r09 c12_r00 c15_r00

The control is identical to route-11 at this stage, so its column is also the
base's.

.. list-table::
   :header-rows: 1

   * - figure
     - control
     - islands_serving_logic
     - difference
   * - total power, mW
     - 51.387
     - 51.411
     - +0.024 (+0.0%)
   * - clock tree buffers and gates, mW
     - 20.654
     - 20.723
     - +0.069 (+0.3%)
   * - register clock pins, mW
     - 9.944
     - 9.945
     - +0.000
   * - spares, mW
     - 1.069
     - 1.018
     - -0.052
   * - spare flip-flop clock pins, mW
     - 1.069
     - 1.017
     - -0.052
   * - rest (registers otherwise, macros, other), mW
     - 19.719
     - 19.726
     - +0.007
   * - worst setup slack, ns
     - 0.149
     - 0.195
     - +0.046
   * - worst hold slack, ns
     - 0.150
     - 0.150
     - +0.000
   * - standard cells
     - 56,453
     - 56,314
     - -139
   * - standard-cell area, um2
     - 887,044
     - 885,041
     - -2,003
   * - utilization, %
     - 60.47
     - 60.41
     - -0.06
   * - clock buffers
     - 1,657
     - 1,667
     - +10
   * - clock inverters
     - 286
     - 288
     - +2
   * - clock nets (leaf nets)
     - 1713 (1061)
     - 1713 (1062)
     - +0 (+1)
   * - clock wire, um
     - 225,152
     - 223,773
     - -1,379
   * - core_clk sinks
     - 5,171
     - 5,161
     - -10
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.637 / 1.987 / 2.153
     - +0.001 / -0.001 / -0.001
   * - skew, ns
     - 0.518
     - 0.516
     - -0.002
   * - spare islands
     - 103
     - 98
     - -5
   * - spare flip-flops
     - 206
     - 196
     - -10
   * - spare reach to a flip-flop, um
     - 179.5
     - 179.9
     - +0.4
   * - spare reach to a gate, um
     - 154.0
     - 162.7
     - +8.7

The spares lose 0.05 mW with their 10 flip-flops, but the rebuilt tree comes
out 0.07 mW higher, so the total is 0.02 mW above the control. The saving is
smaller than the difference between two trees built for slightly different
placements, and the trial shows no gain from fewer islands while the
flip-flops stay clocked.

Setup slack after the repair is 0.195 ns, 0.046 ns better than the control.
That is the spread of the repair between rebuilt trees, not an effect of the
islands. The reach to a spare gate grows by 8.7 um to 162.7 um, because the
check measures from cell to cell after legalization where the criterion used
island centres at global placement. Both reaches stay within the 220 um limit,
and ``scripts/check_spares.tcl`` passes.

Every remaining flip-flop keeps its leaf, so a change in metal uses it as on
the base. A change near a dropped island uses the next one, at most 180 um
away for a flip-flop and 163 um for a gate.
