Trial clock_light_tree
======================

This trial makes the ``core_clk`` tree lighter at and above the leaves while
keeping the insertion delay of the base. Every buffer that the tree builder
makes in the base is a ``sg13g2_buf_16``, whose own internal power is larger
than the power of the load it drives (see *Clock tree power on eco-1*). Here
the register clusters and the buffers of the builder's top tree are
``sg13g2_buf_8``, the cluster diameter is 100 um instead of the builder's
own 50 um, and the builder adds no dummy loads. Its folder
``trials/clock_light_tree/`` holds a ``config.mk`` that includes
``flow/config.mk`` and appends to ``CTS_ARGS``::

  -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_max_diameter 100 \
  -tree_buf sg13g2_buf_8 -dont_use_dummy_load

Trial ``clock_small_leaves`` showed that buf_4 leaves delay the clock gates
by up to 0.26 ns and the front-end branch with them. Before this run, the
tree builder and the hook (without its timing repair) were run on the base
placement for buf_8 leaves with and without dummy loads and with buf_8 tree
buffers. The latency spread came out the same without dummy loads, and buf_8
leaves kept the latest arrival of the base.

The stages from global placement to the clock tree, with the hook and its
timing repair, were run on 2 threads, pinned to two cores, by::

  TRIAL_CPUS=12,13 scripts/run_trial.sh clock_light_tree

The flow took 416 s and the whole run with the power estimate 532 s. The
placement is identical to the control's, and the control trial's
``4_1_cts.odb`` is identical to route-11's, so its column stands for the
base at the same stage.

Figures
-------

Power is that of *Power estimate of trial layouts*. Insertion delay and skew
are the trial figures, at the slow corner with the grade's derate over every
``core_clk`` sink on placement parasitics with the trunk wire model. The
project's ``scripts/check_clock_tree.tcl`` and ``scripts/check_clock_slew.tcl``
were also run on each ``4_cts.odb``, where they estimate the wire with the
kit's clock wire model.

.. list-table::
   :header-rows: 1

   * - figure
     - clock_light_tree
     - control (base)
   * - total power, mW
     - 43.227 (−8.160, −15.9%)
     - 51.387
   * - clock tree buffers and gates, mW
     - 12.534 (−8.120, −39%)
     - 20.654
   * - register clock pins, mW
     - 9.916
     - 9.944
   * - insertion delay min / mean / max, ns
     - 1.729 / 2.031 / 2.193
     - 1.636 / 1.988 / 2.154
   * - skew, ns (limit 0.6)
     - 0.463
     - 0.518
   * - ``check_clock_tree``: insertion delay, skew, ns
     - 2.439, 0.496 (pass)
     - 2.501, 0.559 (pass)
   * - clock gate pins, latest, ns (``check_clock_tree``)
     - 1.901
     - 1.841
   * - front-end branch, mean after repair, ns
     - 1.869
     - 1.868
   * - worst setup / hold slack, ns
     - 0.195 / 0.150
     - 0.149 / 0.150
   * - ``check_clock_slew``, pins over 0.4 ns (slow, fast, typical)
     - 2, 2, 2
     - 4, 3, 3
   * - clock buffers, inverters, delay cells
     - 1,450, 0, 2
     - 1,657, 286, 2
   * - clock nets (leaf nets)
     - 1,606 (953)
     - 1,713 (1,061)
   * - clock wire, um
     - 226,865
     - 225,152
   * - standard cells, area (um²)
     - 55,907, 863,976
     - 56,453, 887,044

The clock slew check fails on the control and on the trial alike, at the
inputs of two buffers of the hook's SRAM branch (0.467 ns at the slow
corner), where the kit's clock wire model gives the long unrouted trunk wire
about seven times the resistance of the flow's trunk wire model. The trial
adds no pin over the limit and loses the control's two tree-buffer inputs at
0.422 and 0.405 ns. A timer session on the flow's trunk wire model puts the
worst register clock pin of the trial at 0.165 ns at the slow corner and
0.152 ns at the typical corner, against 0.168 and 0.152 ns in the control,
and no tree-cell input of either above 0.16 ns.

The tree figures of ``scripts/clock_topology.py`` on the trial's estimate:

.. list-table::
   :header-rows: 1

   * - part of the tree
     - clock_light_tree
     - control (base)
   * - register clusters
     - 341 buf_8, 5.314 mW
     - 437 buf_16, 10.111 mW
   * - ungated leaves, early branches included
     - 329 at 6.55 sinks (213 full)
     - 437 at 4.93 sinks (119 full)
   * - top tree and gated nets
     - 802 buf_16, 182 buf_8, 4.546 mW
     - 984 buf_16, 6.117 mW
   * - dummy loads
     - none
     - 383, 1.628 mW
   * - latency-balance chain
     - 49 buf_16, 1.242 mW
     - 49 buf_16, 1.276 mW
   * - levels of cells
     - 13
     - 14
   * - trunk nets of both clocks
     - 653
     - 652
   * - half perimeter of ``core_clk`` trunk / leaf nets, mm
     - 90.0 / 100.1
     - 91.7 / 94.9

Verdict
-------

The trial cuts the estimate by 8.2 mW (the tree by 39%) and keeps every
clock figure of the control or betters it: the insertion delay rises by
39 ps and stays 0.5 ns under its limit, the skew falls by 55 ps, the
front-end branch keeps its latency and the setup slack rises to the repair
target. It is the configuration to take to a routed build, where the trunk
rule, the routed skew and the clock-pin slew at the typical corner can be
judged. The leaf nets are 5% longer on placement, which routing will show on
Metal2 and Metal3. Three parts stay as they were and are the next steps:
the gated nets' trees are still buf_16, the 49 latency-balance buffers are
still buf_16, and the builder's ``-delay_buffer_derate`` option, which could
shorten that chain, had no effect in this build of the tree builder.

Routed build
------------

The tree stage could not judge the trunk rule, the routed skew or the clock
slew, so the trial was taken on to the final database by
``scripts/run_trial.sh clock_light_tree route`` on 4 threads (43 minutes):
global route, the trunk route, detailed route, fill and the final report, as
the base flow runs them. The router ended with no violation. The base column
is route-12, whose databases equal route-11's, measured the same way.

.. list-table::
   :header-rows: 1

   * - figure, routed
     - clock_light_tree
     - base (route-12)
   * - power, ``scripts/power_estimate.tcl`` on the flow's SPEF, mW
     - 42.550 (-8.123)
     - 50.673
   * - clock tree, mW
     - 11.896
     - 19.989
   * - insertion delay, skew (``check_clock_tree``), ns
     - 2.109, 0.428
     - 2.088, 0.470 (eco-2)
   * - worst clock slew at a tree pin, slow / fast / typical, ns (``check_clock_slew``, limit 0.4)
     - 0.253 / 0.196 / 0.215, pass
     - 0.202 at the slow corner (eco-2)
   * - worst register clock-pin slew at the typical corner, ns
     - 0.092
     - 0.090
   * - trunk rule (``check_trunk_rule``)
     - pass, 653 trunk nets
     - pass, 652 trunk nets
   * - worst func setup at the slow corner, ns (``scripts/report_paths.tcl``)
     - +0.272 (``dac_baseline[23]``)
     - +0.270 (``dac_baseline[23]``)
   * - worst func hold at the fast corner, ns (same script)
     - +0.082
     - +0.096

The routed saving, 8.12 mW, equals the tree stage's 8.16 mW within the
estimate's error, and every clock target holds with the routed wire. The worst
tree-pin slew rises by 51 ps, at the clock pin of a lane's write-stage clock
gate, which a ``sg13g2_buf_8`` of the top tree now drives, and stays 0.15 ns
under the limit. The fast hold falls by 14 ps on a scan path into a lane
register and stays positive. The power on the flow's SPEF gives the base
50.673 mW, equal to sign-off's 50.67 mW for route-11, so the figure is
comparable with sign-off's. The sign-off command was not run on the trial,
whose own configuration does not exist, so DRC, LVS, antennas and the drop
are not judged here. The register clock-pin slew was read by a timer session
at the typical corner on the flow's SPEF and is not one of the project's
checks.
