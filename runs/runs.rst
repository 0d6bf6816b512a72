Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner with the grade's derates and 0.25 ns setup uncertainty.
Area is the standard-cell area without buffers at synthesis and the placed
cell area after it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (mm²)
     - record
   * - synth-1
     - ea0977c
     - synthesis, ``TRACKED_PULSES`` 2, 3 and 4
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 0.591, 0.637, 0.674
     - :doc:`first-synthesis`
   * - place-1
     - ea0977c
     - detailed placement, ideal clocks
     - +0.502
     - 0
     - not timed (no tree)
     - 0 (global route without a tree)
     - not routed
     - 0.591 at synthesis
     - :doc:`trial-placement`
   * - route-1, signoff-1
     - 170eecb
     - GDS and a full sign-off run
     - −0.230 (func), −9.279 (shift)
     - not read
     - +0.005 (func), −0.065 (shift)
     - 0
     - 520 (NW.b1)
     - 0.828 placed
     - :doc:`first-signoff`
   * - route-2, signoff-2
     - fa9af54
     - GDS and a full sign-off run
     - +0.323
     - 0
     - +0.115 (func), −0.018 (shift)
     - 0
     - 0
     - 0.842 placed
     - :doc:`second-signoff`
   * - route-3, signoff-3
     - 8072fb1
     - GDS and a full sign-off run
     - +0.125
     - 0
     - +0.076 (func), +0.033 (shift)
     - 0
     - 0
     - 0.847 placed
     - :doc:`third-signoff`
   * - route-4, signoff-4
     - 4b334ab
     - GDS and a full sign-off run
     - +0.169
     - 0
     - +0.081 (func), +0.049 (shift)
     - 0
     - 0
     - not read
     - :doc:`fourth-signoff`, :doc:`pad-channel-placement`
   * - route-5
     - 6dc36e1 and the hook in its record
     - detailed routing from route-4's global route, stopped in iteration 6
     - not timed
     - not timed
     - not timed
     - 0
     - 1,308 router violations at iteration 5
     - not read
     - :doc:`trunk-attempt-1`
   * - route-6
     - 4f80c7a and the hook in its record
     - from global placement, detailed routing stopped in iteration 3
     - +0.144 at global route
     - 0
     - not timed
     - 0
     - 3,868 router violations at iteration 2
     - not read
     - :doc:`trunk-attempt-2`
   * - route-7
     - c6c4539
     - from synthesis, detailed routing stopped in iteration 4
     - +0.209 at global route
     - 0
     - not timed
     - 0
     - 2,573 router violations at iteration 3
     - not read
     - :doc:`trunk-attempt-3`
   * - route-8, signoff-5, release-1
     - fcaac53 (built), release commit (judged)
     - clean checkout to GDS, views, sign-off with ``--record`` and with
       ``--release``
     - +0.220
     - 0
     - +0.085 (func), +0.048 (shift)
     - 0
     - 0
     - 0.849 placed
     - :doc:`release-build`
   * - cause reading
     - fc5a4c8
     - route-8's lower-layer trunk pieces and route-7's router violations
       (replayed for three iterations), no new layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - :doc:`trunk-cause`
   * - route-9, signoff-6
     - b4b7970
     - detailed routing from route-8's global route, trunk nets first and
       held, to GDS, views and sign-off
     - +0.222
     - 0
     - +0.091 (func), +0.037 (shift)
     - 0
     - 0 router, 77 DRC (M2.b, M3.b), 32 LVS shorts
     - 0.849 placed
     - :doc:`trunk-route-first`
   * - route-10, signoff-7, release-2
     - f28b654 (built), 4bb03cb (judged)
     - clean checkout to GDS, views, sign-off with ``--record`` and with
       ``--release``
     - +0.222
     - 0
     - +0.091 (func), +0.037 (shift)
     - 0
     - 0
     - 0.849 placed
     - :doc:`release-build-1.1`
   * - route-11, signoff-8, release-3
     - 596c0d5 (built), release 1.2 commit (judged)
     - clean checkout with spare cells to GDS, views, sign-off with
       ``--record`` and with ``--release``
     - +0.245
     - 0
     - +0.111 (func), +0.058 (shift)
     - 0
     - 0
     - 0.894 placed
     - :doc:`release-build-1.2`
   * - eco-1, signoff-9, release-4
     - 8709a86 (built), b16ff92 (judged)
     - the pad mask in metal on route-11 to GDS, views, sign-off with
       ``--record`` and with ``--release``
     - +0.245
     - 0
     - +0.111 (func), +0.058 (shift)
     - 0
     - 0
     - 0.894 placed
     - :doc:`release-build-1.3`
   * - route-12, eco-2, signoff-10, release-5
     - 57f5b4e (built and judged)
     - clean clone with an empty build folder: base and change to GDS, views, sign-off, own and view checks, then ``--release``
     - +0.245
     - 0
     - +0.111 (func), +0.058 (shift)
     - 0
     - 0
     - 0.894 placed
     - :doc:`release-build-1.3-empty`
   * - trial control
     - 97a77c8
     - clock tree, base configuration at 2 threads
     - +0.149 (placement parasitics)
     - not reported
     - +0.150
     - not routed
     - not routed
     - 0.887 placed
     - :doc:`trial-control`
   * - trial islands_with_logic
     - 97a77c8
     - clock tree, islands without logic within 220 um dropped (none)
     - +0.149 (placement parasitics)
     - not reported
     - +0.150
     - not routed
     - not routed
     - 0.887 placed
     - :doc:`trial-islands_with_logic`
   * - trial islands_serving_logic
     - 97a77c8
     - clock tree, islands that serve no logic cell dropped
     - +0.195 (placement parasitics)
     - not reported
     - +0.150
     - not routed
     - not routed
     - 0.885 placed
     - :doc:`trial-islands_serving_logic`
   * - trial spare_flops_unclocked
     - 97a77c8
     - clock tree, spare flip-flops with their clock tied low
     - +0.079 (placement parasitics)
     - not reported
     - +0.148
     - not routed
     - not routed
     - 0.880 placed
     - :doc:`trial-spare_flops_unclocked`
   * - trial islands_serving_unclocked
     - 97a77c8
     - clock tree, both of the above
     - +0.194 (placement parasitics)
     - not reported
     - +0.146
     - not routed
     - not routed
     - 0.878 placed
     - :doc:`trial-islands_serving_unclocked`
   * - trial spare_flops_gated
     - 97a77c8
     - clock tree, a spare clock gate per island as a tree sink
     - +0.085 (placement parasitics)
     - not reported
     - +0.148
     - not routed
     - not routed
     - 0.939 placed
     - :doc:`trial-spare_flops_gated`
   * - trial spare_flops_gated_leaf
     - 97a77c8
     - clock tree, spare clock gates put on the leaves after the tree
     - +0.128 (placement parasitics)
     - not reported
     - +0.150
     - not routed
     - not routed
     - 0.890 placed
     - :doc:`trial-spare_flops_gated_leaf`
   * - trial clock_small_leaves
     - 97a77c8
     - clock tree, ``sg13g2_buf_4`` leaves, 100 um clusters
     - +0.014 (placement parasitics)
     - not reported
     - +0.148
     - not routed
     - not routed
     - 0.869 placed
     - :doc:`trial-clock_small_leaves`
   * - trial clock_light_tree
     - 97a77c8
     - routed: ``sg13g2_buf_8`` clusters and top tree, no dummy loads
     - +0.195 at the tree stage, +0.272 routed
     - not reported
     - +0.082 routed (fast)
     - 0
     - 0 router violations
     - 0.864 placed
     - :doc:`trial-clock_light_tree`
   * - trial plan_2_0
     - 91b7de7
     - clock tree, the layout measures of the release 2.0 plan together
     - +0.194 (placement parasitics)
     - not reported
     - +0.150
     - not routed
     - not routed
     - 0.861 placed
     - :doc:`trial-plan_2_0`
   * - what-if idle_register_gating
     - 97a77c8
     - activity what-if on the base's tree stage: clock gates on idle registers
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no netlist change
     - :doc:`trial-idle_register_gating`
   * - what-if multiplier_isolation
     - 97a77c8
     - activity what-if on the base's tree stage: operand register of the tail multipliers
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no netlist change
     - :doc:`trial-multiplier_isolation`
   * - what-if memory_read_enable
     - 97a77c8
     - activity what-if on the base's tree stage: read enable of idle macros
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no netlist change
     - :doc:`trial-memory_read_enable`
   * - route-13, signoff-11
     - 9071fa9 with the flow of a6c5073 less the reserved loads (working build)
     - release 2.0 to GDS, views and sign-off without ``--record``
     - +0.161
     - 0
     - +0.028 (shift, fast)
     - 0
     - 0
     - 0.881 placed
     - :doc:`release-build-2.0`
   * - route-14, signoff-12
     - 36ed17e (clean clone, empty build folder)
     - release 2.0 to GDS, views, sign-off with ``--record``
     - +0.157
     - 0
     - +0.019 (shift, fast)
     - 0
     - 0
     - 0.881 placed
     - :doc:`release-build-2.0`
   * - route-15, signoff-13, release-6
     - c3e5753 (clean clone, empty build folder), judged at 6af973a
     - release 2.0 from an empty folder by ``make signoff``, then ``--release``
     - +0.157
     - 0
     - +0.019 (shift, fast)
     - 0
     - 0
     - 0.881 placed
     - :doc:`release-build-2.0`, :doc:`shift-hold-2.0`, :doc:`pad-channel-placement`
   * - change-1
     - 36ed17e with the clock checks of c3e5753, on route-14 (equal to route-15)
     - trial change ``spare_clock``: two spare flip-flops clocked in metal, checks and its own sign-off
     - +0.157
     - 0
     - +0.019 (shift, fast)
     - 0
     - 0
     - 0.881 placed
     - :doc:`trial-spare_clock`
   * - compact-1, signoff-14
     - a64c1fb with the compact settings of a working folder
     - compact derivative to GDS, views and sign-off
     - −0.074
     - −0.076
     - −0.105 (shift, every corner)
     - 0
     - 0
     - 0.876 routed
     - :doc:`compact-derivative`
   * - compact-2, signoff-16, release-8
     - 2547873 (clean clone, empty build folder), judged at e77fc00
     - release 2.1's derivative by ``make VARIANT=compact signoff``, then ``--release``
     - +0.017
     - 0
     - +0.035 (shift, fast)
     - 0
     - 0
     - 0.877 routed
     - :doc:`compact-derivative`, :doc:`release-build-2.1`
   * - route-16, signoff-15, release-7
     - 426e6fc (clean clone, empty build folder), judged at e77fc00
     - release 2.1's base by ``make signoff``, equal to route-15, then ``--release``
     - +0.157
     - 0
     - +0.019 (shift, fast)
     - 0
     - 0
     - 0.881 placed
     - :doc:`release-build-2.1`
   * - compact-3
     - a265c0a with the tree settings in the environment, from compact-2's placement
     - the derivative's tree trial 3 routed, timing checks of the sign-off command
     - +0.115
     - 0
     - +0.025 (shift, fast)
     - 0
     - 0
     - not measured
     - :doc:`compact-derivative`
   * - compact-4
     - 05097af's flow with the settings in the environment, from compact-2's placement
     - compact-3 with the DAC nets held and the ``scan_out`` setup false path kept, timing checks of the sign-off command
     - +0.219
     - 0
     - +0.094 (shift, fast)
     - 0
     - 0
     - 0.873 routed
     - :doc:`compact-derivative`
   * - route-17, signoff-17, release-9
     - 6cde429 (clean clone, empty build folder), judged at 8999819
     - release 2.2's base by ``make signoff``, equal to route-15, then ``--release``
     - +0.157
     - 0
     - +0.019 (shift, fast)
     - 0
     - 0
     - 0.881 placed
     - :doc:`release-build-2.2`, :doc:`electromigration-2.2`
   * - compact-5, signoff-18, release-10
     - 6cde429 to the tree and 186186f from global route (clean clone, empty build folder), judged at ac665fa
     - release 2.2's derivative by ``make VARIANT=compact signoff``, equal to compact-4, then ``--release``
     - +0.219
     - 0
     - +0.094 (shift, fast)
     - 0
     - 0
     - 0.873 routed
     - :doc:`compact-derivative`, :doc:`release-build-2.2`, :doc:`electromigration-2.2`
   * - route-18, signoff-19
     - 3f988ab's flow inputs (working checkout, empty build folder)
     - release 2.3's base on the mended drain RTL to GDS and views, sign-off
       stopped after ``parasitics`` failed on one tie net read in parts
     - +0.170
     - 0
     - +0.082 (func, fast)
     - 0
     - 0
     - 0.602 at synthesis
     - :doc:`release-build-2.3`
   * - route-18 final, signoff-20, release-11
     - b1aebb6 from the fill step on route-18's routed database, judged at
       9404948
     - the tie net's wire written again, views, sign-off with ``--record``,
       own checks and view checks, then ``--release``
     - +0.143
     - 0
     - +0.057 (func, fast)
     - 0
     - 0
     - 0.889 placed
     - :doc:`release-build-2.3`
   * - compact-6, signoff-21, release-12
     - 3f988ab's flow inputs, final steps again at b1aebb6 (byte-equal),
       judged at 9404948
     - release 2.3's derivative to GDS and views, sign-off with
       ``--record``, own checks and view checks, then ``--release``
     - +0.234
     - 0
     - +0.100 (shift, fast)
     - 0
     - 0
     - 0.879 placed
     - :doc:`release-build-2.3`
   * - route-18 and compact-6 views, release-13 and release-14
     - ef56ced
     - both layouts' Liberty models written again from the pins, view
       checks, then ``--release`` on each layout
     - +0.143 and +0.234 (layouts unchanged)
     - 0
     - +0.057 (func, fast) and +0.100 (shift, fast)
     - 0
     - 0
     - 0.889 and 0.879 placed
     - :doc:`release-build-2.4`
