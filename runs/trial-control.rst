Trial control
=============

The control trial rebuilds route-11 (release 1.2) from its floorplan with the
configuration unchanged, so that the other trials can be compared with a run
made the same way. Its folder ``trials/control/`` holds only a
``config.mk`` that includes ``flow/config.mk``.

The stages from global placement to the clock tree, with its timing repair,
were run by::

  scripts/run_trial.sh control

on 2 threads (``NUM_CORES=2``), from route-11's ``2_floorplan.odb``, in
343 s. Route-11 ran the same steps on 12 threads in 408 s.

Every stage database from ``3_1_place_gp_skip_io`` to ``4_cts`` is
identical to route-11's (same SHA-1), so the thread count and a rerun change
nothing, and every difference between a trial and the control is the trial's.
Route-11's own ``4_cts.odb``, measured the same way, gives the same
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - control
   * - total power, mW
     - 51.387
   * - clock tree buffers and gates, mW
     - 20.654
   * - register clock pins, mW
     - 9.944
   * - spares, mW
     - 1.069
   * - spare flip-flop clock pins, mW
     - 1.069
   * - rest (registers otherwise, macros, other), mW
     - 19.719
   * - worst setup slack, ns
     - 0.149
   * - worst hold slack, ns
     - 0.150
   * - standard cells
     - 56,453
   * - standard-cell area, um2
     - 887,044
   * - utilization, %
     - 60.47
   * - clock buffers
     - 1,657
   * - clock inverters
     - 286
   * - clock nets (leaf nets)
     - 1713 (1061)
   * - clock wire, um
     - 225,152
   * - core_clk sinks
     - 5,171
   * - insertion delay min / mean / max, ns
     - 1.636 / 1.988 / 2.154
   * - skew, ns
     - 0.518
   * - spare islands
     - 103
   * - spare flip-flops
     - 206
   * - spare reach to a flip-flop, um
     - 179.5
   * - spare reach to a gate, um
     - 154.0

The power figures are those of the method in *Power estimate of trial
layouts*. Timing is the tree stage's own report after its repair, and the
insertion delay and skew are measured at the slow corner with the derate over
every ``core_clk`` sink on placement parasitics. The spare reach is that of
``scripts/check_spares.tcl``, which passes on this database.

Of the 51.39 mW, 31.7 mW (62%) is spent in the tree and at the clock pins of
the spare flip-flops and registers. The spare flip-flops' clock pins alone take
1.07 mW, and the tree share that serves them is measured by the trials that
take them off the tree.
