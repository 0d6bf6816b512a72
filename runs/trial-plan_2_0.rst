Trial plan_2_0
==============

This trial builds the layout measures of the release 2.0 plan together, to
the clock tree, so that the plan's power is measured and not added up from
separate trials. Its folder ``trials/plan_2_0/`` takes the spares of trial
``islands_serving_unclocked`` (islands that serve logic, spare flip-flops
with their clock tied low) and the tree settings of trial
``clock_light_tree``. The RTL measures of the plan that have activity
what-ifs (clock gates on idle registers, the multipliers' operand register)
were then applied to the trial's database by
``trials/plan_2_0/rtl_measures.tcl``. The run::

  make trial-plan_2_0
  ODB=build/trials/plan_2_0/results/ihp-sg13g2/loss_processor/base/4_cts.odb \
    ACTIVITY=build/signoff/loss_processor_eco/activity/activity.tcl \
    OVERRIDE=trials/plan_2_0/rtl_measures.tcl OUT=build/trials/plan_2_0/power_rtl \
    openroad -no_init -threads 1 -exit scripts/power_estimate.tcl

took 457 s for the flow on 2 threads from the base's ``2_floorplan.odb``
(route-12, equal to route-11), with the activity of signoff-10.

.. list-table::
   :header-rows: 1

   * - figure
     - control (base)
     - plan_2_0
     - difference
   * - total power, mW
     - 51.387
     - 40.846
     - -10.541 (-20.5%)
   * - clock tree, mW
     - 20.654
     - 11.214
     - -9.440
   * - register clock pins, mW
     - 9.944
     - 9.918
     - -0.027
   * - spares, mW
     - 1.069
     - 0.000
     - -1.069
   * - with the RTL what-ifs, total, mW
     - 51.387
     - 37.039
     - -14.348 (-27.9%)
   * - worst setup / hold slack, ns
     - 0.149 / 0.150
     - 0.194 / 0.150
     - +0.045 / 0
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
     - 1.656 / 2.030 / 2.154
     - +0.020 / +0.042 / 0
   * - skew, ns
     - 0.518
     - 0.498
     - -0.020
   * - standard cells, area (um²)
     - 56,453, 887,044
     - 55,734, 860,886
     - -719, -26,158
   * - utilization, %
     - 60.47
     - 59.71
     - -0.76
   * - clock buffers, inverters
     - 1,657, 286
     - 1,380, 0
     - -277, -286
   * - clock nets (leaf nets)
     - 1,713 (1,061)
     - 1,536 (906)
     - -177 (-155)
   * - clock wire, um
     - 225,152
     - 208,892
     - -16,260
   * - spare islands, flip-flops
     - 103, 206
     - 98, 196
     - -5, -10
   * - spare reach to a flip-flop, to a gate, um
     - 179.5, 154.0
     - 179.5, 157.4
     - 0, +3.4

The two layout measures save 10.54 mW together, less than the 8.16 and
4.35 mW of their own trials, because the spares' own leaves are lighter in
the lighter tree. The setup slack after the tree stage's repair is at the
0.2 ns repair target, and the skew and the insertion delay stay within the
control's. ``scripts/check_spares.tcl`` fails by design on every spare
flip-flop (``clock not on a core_clk leaf``), since the plan changes that
rule. The what-ifs change activities only, so the 3.81 mW that they add is
an estimate without their gates and registers, whose cost the plan gives.
Routing was not run for this trial. The routed build of the tree settings
alone is in *Trial clock_light_tree*.
