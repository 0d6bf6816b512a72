Workload power of release 1.3
=============================

Release 1.3, built from an empty folder (route-12 and eco-2, sign-off run
signoff-10), draws 50.68 mW on the testbench's sustained workload. The figure
is the sign-off command's power check at the typical corner, with its own
extracted parasitics and the activity of a zero-delay simulation of the final
netlist (242 us, 29,056 ``core_clk`` cycles). Its per-instance report and its
activity file are byte for byte those of release-4 on eco-1. The SRAM power
comes from the macro's typical model alone, so every figure here is an
estimate.

The breakdown below was made by ``make power_breakdown``
(``scripts/power_groups.tcl`` and ``scripts/power_breakdown.py``) and
``make spare_islands`` (``scripts/spare_islands.tcl`` and
``scripts/spare_tree_cost.tcl``) on the signoff-10 folder, and the tree's
levels by ``scripts/clock_topology.py`` (*Clock tree power on eco-1*). Every
instance is in exactly one group, and the groups add up to the report's total
with no residual.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - clock tree: buffers, inverters, delay cells, dummy loads and their wire
     - 1,817
     - 16.09
     - 31.7%
   * - register clock pins (clock part of the flops' internal power and their share of the leaf nets)
     - 5,035
     - 10.85
     - 21.4%
   * - clock gates
     - 152
     - 0.46
     - 0.9%
   * - spare cells: unused flip-flops, the tree that reaches only them, gates and ties
     - 2,909
     - 3.43
     - 6.8%
   * - the eight SRAM macros
     - 8
     - 10.49
     - 20.7%
   * - registers without their clock part
     - 5,035
     - 3.25
     - 6.4%
   * - combinational logic
     - 46,987
     - 6.05
     - 11.9%
   * - fill, decap, tap and antenna cells (leakage)
     - 123,687
     - 0.07
     - 0.1%
   * - total
     - 180,595
     - 50.68
     - 100%

The clock network (tree, gates and register clock pins) takes 27.40 mW, 54% of
the block, and leakage only 0.09 mW. Within the tree, the 972 leaf buffers take
7.55 mW, the 423 trunk buffers 3.53 mW, the 52 delay cells of the early
branches and the latency balance 1.02 mW and the 330 dummy loads 1.38 mW. The
clock wire takes 2.02 mW:

.. list-table::
   :header-rows: 1

   * - layer
     - trunk (mm)
     - trunk (mW)
     - leaf (mm)
     - leaf (mW)
   * - Metal2
     - 0
     - 0
     - 34.3
     - 0.33
   * - Metal3
     - 0
     - 0
     - 59.8
     - 0.38
   * - Metal4
     - 42.6
     - 0.60
     - 12.7
     - 0.02
   * - Metal5
     - 61.4
     - 0.68
     - 5.3
     - 0.01

The trunk wire above the leaf buffers therefore costs 1.28 mW. Nearly every
cell that the tree builder makes is a ``sg13g2_buf_16``, whose own internal
power exceeds that of the load it drives, and the ungated leaves average 4.9
sinks where the fanout limit allows 8. These two facts, not the trunk wire,
make the tree's cost.

By unit, the four pad channels take 4.46 mW of combinational logic and 2.60
mW of register data power, the histogram engine 1.03 and 0.44 mW, and the
slot tagger, permit unit and register file each less than 0.2 mW. About 1.9%
of the combinational power (771 cells that reach registers of several units)
is not given to a unit. The register clock pins by unit are 1.48 mW for each
pad channel, 1.73 mW for the histogram engine, 1.28 mW for the permit unit,
1.12 mW for the slot tagger and 0.68 mW for the register file.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
   * - pad channel (each of four)
     - 323
     - 36 (11%)
   * - slot tagger
     - 221
     - 0
   * - permit unit
     - 228
     - 0
   * - histogram engine
     - 2,143
     - 1,936 (90%)
   * - register port
     - 78
     - 0
   * - register file
     - 1,068
     - 937 (88%)
   * - all
     - 5,035
     - 3,017 (60%)

The enables on the workload: the resolvers' gates are open in 28% of cycles
and the tracked-list entries' in 14%, the lane gates in 7%, the hit-queue
entries' in 3.5%, and the 82 configuration gates of the register file almost
never (once per write). The readout head gate is open in 28% of cycles.
Gated branches are cheap: 1,120 tree cells below the gates take 1.43 mW. The
report lists all 152 gates with their registers and the clock power from each
gate down.

Spare cells
-----------

The 201 unused spare flip-flops take 1.04 mW in their clock pins, and the
clock tree that reaches only them takes 2.12 mW: 71 buffers (most of them
``sg13g2_buf_16`` leaves), 55 dummy loads and 3.7 mm of wire. Their share of
the nets that they share with logic adds 0.21 mW. The spare gates, ties and
diodes, with their inputs tied, draw 0.3 uW of leakage. The spares' cost,
3.4 mW, accounts for most of the rise from 46.76 mW (route-10) to 50.67 mW
(route-11).

.. list-table::
   :header-rows: 1

   * - radius from the island's centre
     - islands with no logic cell within it
   * - 75 um
     - 10: c00_r00, c00_r01, c00_r02, c02_r00, c03_r00, c06_r09, c09_r09, c14_r00, c14_r01, c15_r00
   * - 150 um
     - 1: c00_r00 (nearest logic cell 187.7 um away, a port buffer)
   * - 220 um (the reach limit)
     - 0

Logic cells here are placed standard cells other than spares, fill, decap,
taps, ties, antenna diodes and clock tree cells. The islands in the corners
and along the edges of the picture hold little logic, but each has a port,
scan or repair buffer within 188 um, so none lies beyond the reach radius.
On the final layout four islands (c00_r00, c03_r00, c09_r09 and c15_r00) are
the nearest island of no logic cell, and on the global placement, where the
trial drops them, c12_r00 joins them. The ten islands
with no logic within 75 um cost 0.35 mW of exclusive tree and 0.10 mW of
flip-flops.

The spares move neither the skew nor the clock slew. At the slow corner the
spare flip-flops arrive from 1.930 to 2.084 ns, inside the logic's 1.653 to
2.128 ns, and the spread of 0.475 ns is the same with and without them on
the sign-off parasitics. At the fast corner the latest sink is a spare, and
leaving the spares out takes 6 ps off the spread. The worst clock slew is at
a clock gate's pin with or without the spare branches (0.224 ns slow), and
the worst pin that reaches only spares is 0.175 ns.

Recoverable power
-----------------

Each measure was judged by a trial to the clock tree in its own build folder,
or by an activity what-if on the base's tree-stage database, and estimated by
``scripts/power_estimate.tcl`` (*Power estimate of trial layouts*), which was
applied to the base at the same stage (51.39 mW, 1.7% above sign-off on
eco-1). Every estimate was repeated with the committed script and the
signoff-10 activity, and gave the same figures.

.. list-table::
   :header-rows: 1

   * - measure
     - cause
     - judged by
     - saving (mW)
     - cost
   * - lighter clock tree: ``sg13g2_buf_8`` clusters and top tree, 100 um cluster diameter, no dummy loads
     - ``buf_16`` everywhere, half-full leaves, dummy loads
     - trial ``clock_light_tree``
     - 8.16
     - routed: 8.12 mW saved, insertion 2.109 ns, skew 0.428 ns, slew and
       trunk rule pass, fast hold 14 ps less (*Trial clock_light_tree*)
   * - spare flip-flops off the tree, clock tied low
     - 201 spare clock pins and their own leaves
     - trial ``spare_flops_unclocked``
     - 4.30
     - area -0.8%, reach unchanged; a change must clock a used flop in metal
   * - clock gates on registers that the RTL already enables
     - 833 flops clocked every cycle for a rare update (permit sums, list
       taps and products, counters)
     - what-if ``idle_register_gating``
     - 2.88 (about 2.7 net, 1.5 of it not tied to the workload)
     - 26 gates, about 1,600 um²; RTL change with its verification
   * - operand register ahead of the speculative tail multipliers
     - products computed every cycle, used in 28% of them
     - what-if ``multiplier_isolation``
     - 0.93 (about 0.7 net)
     - 13 flops a pad, about 3,500 um² in all
   * - read enable of an idle macro low
     - ``A_REN`` held high in idle cycles
     - what-if ``memory_read_enable`` (figure from the macro's states)
     - 0.29
     - 8 ``nor2b`` in place of inverters
   * - spare flip-flops behind a spare clock gate that is a tree sink
     - gates balanced by the tree builder
     - trial ``spare_flops_gated``
     - -14.80 (a loss)
     - 880 delay buffers; rejected
   * - spare clock gates put on the leaves after the tree
     - as above, without balancing
     - trial ``spare_flops_gated_leaf``
     - 0.90
     - skew 0.681 ns once a gate is opened; rejected
   * - islands only where they serve logic
     - five islands are no logic cell's nearest
     - trial ``islands_serving_logic``
     - -0.02 (none)
     - reach to a gate +8.7 um
   * - islands with logic within the reach radius only
     - no island qualifies
     - trial ``islands_with_logic``
     - 0
     - none

The savings do not simply add, because the spares' share of the tree falls
with a lighter tree. The macros' enables are already driven only in the
cycles that access a macro (4,635 of 29,056), so the memories offer only the
read enable. The timer weighs the three enable states of a macro as if they
were independent, which books the macros' clock power about 1.4 mW lower than
the macro's own state table gives for the workload's actual states. This
affects sign-off's figure and every estimate alike, and is a limit of the
figure, not of a check.

Not run or not measured
-----------------------

- No trial was taken past the clock tree except ``clock_light_tree``, whose
  routed build is recorded in its own record.
- The what-ifs change activities only. Their gates and registers are not in
  the netlist, and their costs come from cell counts, not from a build.
- The share of a flop's internal power that belongs to its clock follows the
  Liberty state conditions. The same share taken from flops whose data never
  toggles is 9% higher (10.16 against 9.29 mW).
- The clock wire's layer split weights the SPEF's total wire capacitance of
  each net by the LEF's layer capacitance and the routed length.
