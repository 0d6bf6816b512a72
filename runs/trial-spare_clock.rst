Trial spare_clock
=================

This trial is a change in metal on the routed base. It clocks one spare
flip-flop of the island nearest the register file and one of the island
farthest from a free leaf, and shows that such a change keeps the trunk rule
and the trunk wiring of the base and passes its own sign-off (*Spare cells of
release 2.0* in the specification, row B4 of the design review). It is built
in the flow variant ``spare_clock`` and is not a release.

Change
------

``trials/spare_clock/spare_clock.tcl`` reads the base's ``6_final.odb`` and
chooses the islands with ``trials/spare_clock/select.tcl``. An island stands
at the mean of its cell centres. The island nearest the register file is the
one closest to the centroid of the ``u_register_file`` registers. A free leaf
is a leaf net of ``core_clk`` that is driven by a buffer, has no clock gate
above it and has fewer than eight loads. The second island is the one whose
nearest free leaf buffer is farthest away, the first island aside. Distances
are Manhattan distances between cell centres.

In each island, ``flop0`` has its clock pin moved from the island's tie net
to the nearest free leaf, and its other pins stay as they are. The rewired
nets are routed by an incremental global route and a detailed route with the
trunks held as in the base route (``flow/detail_route.tcl`` and
``flow/detail_route_post.tcl`` with the base's ``5_1_trunks.odb``). The
script stops on a routing violation, an antenna violation, or a trunk net
whose wiring differs from the base's. It writes ``6_1_fill.odb`` of the
variant, the list of used spares (``spares_used.txt``) and the choice
(``spare_clock.rpt``), and the flow then makes ``6_final.odb``, the netlist,
the SPEF and the GDS. The router runs on 4 threads.

``make trial_change`` builds the variant and runs the trunk check, the trunk
comparison (``trials/spare_clock/trunk_wiring.tcl``, which compares each
trunk net's rule, pins and wire opcodes with the base's), the clock tree
check and the clock slew check. ``make trial_change_signoff`` runs
``signoff/loss_processor_spare_clock.toml`` with the two used flip-flops as
the clock tree's exceptions of its ``[frozen]`` table. The table keeps the
base layers, pins, outline, ports and clock tree of the base, and its goals
allow no added, removed, moved or resized cell.

Rehearsal
---------

The change was first run on the routed build of trial ``clock_light_tree``,
whose spare flip-flops are clocked, once moving two flip-flops from their own
leaves and once on a copy with the islands' ``flop0`` tied low. Both routed
with no violation, kept all 653 trunk nets equal to the base and passed the
trunk, tree and clock slew checks and the sign-off command's ``frozen``,
``goals`` and timing checks.

Release 2.0
-----------

The change ran on the release build's final database (route-14, whose
databases, netlist and DEF are byte for byte those of route-15) in a build
folder of its own, by ``make trial_change`` and ``make trial_change_signoff``
at 4 threads (run change-1). ``select.tcl`` found 98 islands and 98 free
ungated leaves of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - island
     - why
     - flip-flop
     - leaf (loads before and after)
     - distance (um)
   * - c07_r03
     - nearest the register file (centroid of its 1,073 registers at 1,185.5,
       468.3 um)
     - ``spare_c07_r03_flop0``
     - ``clknet_leaf_162_core_clk_regs`` (7, 8)
     - 59.6
   * - c15_r01
     - farthest from a free leaf
     - ``spare_c15_r01_flop0``
     - ``clknet_leaf_108_core_clk_regs`` (3, 4)
     - 389.4

The change rerouted 4 nets, the two leaf nets and the two tie nets, with no
router or antenna violation, and took 10 minutes to its fill stage and 15 to
its GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-15)
     - change (change-1)
   * - trunk check
     - pass, 679 trunk nets
     - pass, 679 trunk nets
   * - trunk comparison with the base
     -
     - 679 nets with the base's rule, pins and wiring
   * - clock tree check: insertion delay, skew, sinks
     - 2.119 ns, 0.457 ns, 5,030
     - 2.119 ns, 0.457 ns, 5,032
   * - clock slew, worst at the slow, fast and typical corners
     - 0.260, 0.197, 0.219 ns
     - 0.260, 0.197, 0.219 ns
   * - sign-off clock-pin slew at the typical corner
     - 73.9 ps
     - 73.9 ps
   * - sign-off setup slack, slow corner
     - +0.157 ns
     - +0.157 ns
   * - sign-off hold slack, worst (shift, fast corner)
     - +0.019299 ns
     - +0.019315 ns
   * - ``frozen``: base layers, pins, outline, ports, clock tree
     -
     - no change beyond the two listed flip-flops
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - workload power
     - 35.970 mW
     - 35.988 mW

Both flip-flops arrive inside the window of the other sinks, so the skew and
the insertion delay stay as they are, and the far one's 389 um of new wire
keeps the clock slew below the worst pin of the tree.

The change's own sign-off (``signoff/loss_processor_spare_clock.toml``)
passed 30 checks in its first run: lock, design, bench, gatesim, coverage,
mutants, size, structure, crossings, frozen (the two flip-flops allowed as
changes of the clock tree), equiv, rtl, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals. Its ``record`` check
failed because ``runs/signoff.csv`` held no row of the change yet, as a first
run of a configuration must. The second run, with ``--record``, wrote the
change's 18 figures to ``runs/signoff.csv`` and gave SIGNOFF PASS with 30
checks passed (rebuilt, levels, faults and record with nothing to judge).

The change leaves island c07_r03 and c15_r01 each with its second spare
flip-flop, and the spare check of the base does not run on the change's
database, since a change that takes a free load may leave an island without
one within 400 um.
