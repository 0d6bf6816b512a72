Trial clock_small_leaves
========================

This trial changes the leaf level of the ``core_clk`` tree and nothing else.
The tree builder's register clusters are driven by ``sg13g2_buf_4`` instead
of ``sg13g2_buf_16``, and the cluster diameter is raised from the builder's
own 50 um to 100 um, so that the leaves fill closer to the fanout limit of 8.
In the base the 437 ungated leaves take 9.36 mW at 4.9 sinks each, and
7.15 mW of it is the internal power of the buf_16 itself (see *Clock tree
power on eco-1*). Its folder ``trials/clock_small_leaves/`` holds a
``config.mk`` that includes ``flow/config.mk`` and appends to ``CTS_ARGS``::

  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_max_diameter 100

The stages from global placement to the clock tree, with the hook and its
timing repair, were run on 2 threads, pinned to two cores, by::

  TRIAL_CPUS=12,13 scripts/run_trial.sh clock_small_leaves

The flow took 477 s and the whole run with the power estimate 607 s. The
placement is identical to the control's, so every difference is the tree's.
The control trial's ``4_1_cts.odb`` is identical to route-11's, so its
column stands for the base at the same stage.

Figures
-------

Power is that of *Power estimate of trial layouts*. Insertion delay and skew
are the trial figures, at the slow corner with the grade's derate over every
``core_clk`` sink on placement parasitics with the trunk wire model. The
project's ``scripts/check_clock_tree.tcl`` was also run on each
``4_cts.odb``, where it estimates the wire with the kit's clock wire model.

.. list-table::
   :header-rows: 1

   * - figure
     - clock_small_leaves
     - control (base)
   * - total power, mW
     - 42.879 (−8.508)
     - 51.387
   * - clock tree buffers and gates, mW
     - 12.269 (−8.385)
     - 20.654
   * - register clock pins, mW
     - 9.847
     - 9.944
   * - insertion delay min / mean / max, ns
     - 1.712 / 2.149 / 2.357
     - 1.636 / 1.988 / 2.154
   * - skew, ns (limit 0.6)
     - **0.645**
     - 0.518
   * - ``check_clock_tree``: insertion delay, skew, ns
     - 2.631, 0.598 (pass)
     - 2.501, 0.559 (pass)
   * - clock gate pins, latest, ns (``check_clock_tree``)
     - 2.102
     - 1.841
   * - front-end branch, mean after repair, ns
     - 2.093
     - 1.868
   * - worst setup / hold slack, ns
     - 0.014 (``dac_baseline[15]``) / 0.148
     - 0.149 / 0.150
   * - ``check_clock_slew``, pins over 0.4 ns (slow, fast, typical)
     - 2, 2, 2
     - 4, 3, 3
   * - clock buffers, inverters, delay cells
     - 1,505, 160, 3
     - 1,657, 286, 2
   * - clock nets (leaf nets)
     - 1,620 (953)
     - 1,713 (1,061)
   * - clock wire, um
     - 228,395
     - 225,152
   * - standard cells, area (um²)
     - 56,190, 869,081
     - 56,453, 887,044

The tree figures of ``scripts/clock_topology.py`` on the trial's estimate
show where the power went. The 341 register-cluster buffers are buf_4 and
take 3.99 mW against 10.11 mW. The ungated leaves, early branches included,
are 329 at 6.55 sinks each (213 full), against 437 at 4.93. The dummy loads
fell from 383 to 199 (0.50 mW against 1.63 mW), and the tree buffers above
the clusters saw lighter inputs (4.84 mW against 6.12 mW). The
latency-balance chain grew from 49 to 61 buf_16 (1.49 mW against 1.28 mW).
The 608 leaves of the gated nets stay buf_16, since the builder does not use
the cluster buffer for them.

Verdict
-------

The trial cuts the estimate by 8.5 mW but misses the skew limit by 45 ps on
the trial figures and meets it by 2 ps on the project's check, so it is not
carried further. The cause is the leaf buffer on the clock gates: 38 of the
buf_4 clusters drive clock-gate pins, which the builder balances as sinks,
and the gates' clock arrives up to 0.26 ns later than in the control. The
registers behind the gates then set the latest arrival, the hook sets the
front-end branch 0.25 ns before it, at 2.09 ns, and the DAC outputs, which
need that branch below about 1.9 ns, are left with 14 ps of setup slack. The
trial ran to its end in 10 minutes, so it was not stopped early.
