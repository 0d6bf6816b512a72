Workload power of release 2.0
=============================

Release 2.0, built from an empty folder (route-15, sign-off run signoff-13),
draws 35.97 mW on the testbench's sustained workload (``+test=workload``, the
whole run of 29,056 ``core_clk`` cycles), against 50.68 mW in release 1.3
(signoff-10). The figure is the sign-off command's power check at the typical
corner, with its own extracted parasitics and the activity of a zero-delay
simulation of the final netlist. The SRAM power comes from the macro's
typical model alone, so every figure here is an estimate.

The timer weighs the macros' ``A_MEN``, ``A_WEN`` and ``A_REN`` as
independent pins. Counted in the workload, each macro is idle in 84.05% of the
clock edges, reads in 7.05% and writes in 8.90%, and never in another state.
Weighted by these states, the macros' clock pins draw 11.785 mW where the timer
books 10.366 mW, so the corrected total is 37.39 mW (release 1.3: 52.10 mW).
Both totals are under the specification's limit of 40 mW, the first by the
sign-off command's ``goals`` check and the second by ``scripts/check_power.py``
in ``make checks``.

The breakdown was made by ``make power_breakdown`` on the signoff-13 folder.
Every instance is in exactly one group, and the groups add up to the report's
total with no residual.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3 (mW)
     - release 2.0 (mW)
     - change (mW)
   * - clock tree: buffers, delay cells and their wire
     - 16.09
     - 8.58
     - −7.51
   * - register clock pins
     - 10.85
     - 7.82
     - −3.04
   * - clock gates
     - 0.46
     - 0.59
     - +0.13
   * - spare cells
     - 3.43
     - 0.00
     - −3.43
   * - the eight SRAM macros
     - 10.49
     - 10.49
     - 0
   * - registers without their clock part
     - 3.25
     - 3.26
     - +0.01
   * - combinational logic
     - 6.05
     - 5.16
     - −0.88
   * - fill, decap, tap and antenna cells (leakage)
     - 0.07
     - 0.07
     - 0
   * - total
     - 50.68
     - 35.97
     - −14.71
   * - total with the macros' enable states
     - 52.10
     - 37.39
     - −14.71

The clock network (tree, gates and register clock pins) takes 16.99 mW, 47%
of the block, against 27.40 mW (54%) in release 1.3. In the tree, the leaf
buffers fall from 7.55 to 3.27 mW and the trunk buffers from 3.53 to 1.62 mW,
since every buffer that the tree builder adds is now a ``sg13g2_buf_8``. The
12 leaf buffers that drive nothing, which keep a free load beside the islands
that lie away from other registers, draw 0.12 mW (the group's "dummy load"
line). The wire is 100.1 mm of trunk on Metal4 and Metal5 (1.10 mW) and
119.8 mm of leaf wire (0.69 mW).

Measures against the plan
-------------------------

Each measure was judged by a trial at the tree stage before it was built. The
groups of the breakdown do not separate the measures exactly, because the
lighter tree and the unclocked spares share the tree, and the gates and the
operand register share the register clock pins, so the savings are given by
the groups that each measure changes.

.. list-table::
   :header-rows: 1

   * - measure
     - expected (mW)
     - measured (mW)
     - groups
   * - lighter tree and unclocked spare flip-flops
     - 10.5
     - 10.94
     - clock tree and spare cells
   * - clock gates on rarely updated registers
     - 2.7
     - 2.91
     - register clock pins and clock gates
   * - operand register of the tail multipliers
     - 0.7
     - 0.92
     - combinational logic of the four pad channels (4.74 to 3.82 mW)
   * - read enable of the macros
     - 0.3
     - not taken
     - design review B1
   * - all
     - 13.9 without the read enable, 36.9 mW expected
     - 14.71, 35.97 mW
     -

The register clock pins fall by 3.04 mW although the operand registers and
the threshold and live flags add 60 clocked flip-flops, and the clock gates rise by
0.13 mW with their 30 new cells. The pad channels' combinational logic falls
by more than the what-if gave, because the what-if kept the tail products'
own logic at its old activity.

What was not measured
---------------------

The SRAM figures rest on the typical model alone. The corrected total
weights the macros' clock-pin energy by the states that the workload holds
and keeps the timer's figures for every other pin of the macros. The power of
a real workload with fewer hits per slot would be lower in the gated
registers and the multipliers, and no such run was made.
