Release build 1.2
=================

Run route-11 is the layout of release 1.2, the release 1.1 design with
spare-cell islands in its base layers. A clean clone of commit 596c0d5 was
built into an empty build folder by ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record``, which ran the flow, wrote the hand-off views, ran the
sign-off command (signoff-8), the project's own checks and the view checks.
The flow took 29 minutes to the final database and 34 to the GDS. The
sign-off command took 44 minutes, 29 of them in its DRC run. Run
release-3 then applied the release bars to the same build from the release
commit 6bcc92f, whose changes since 596c0d5 the flow does not read, and gave
SIGNOFF PASS with 32 checks passed, lock, rebuilt, faults and record among
them.

Two earlier starts of the same build stopped in the trunk route, which
destroys every net but the trunks in a scratch copy and met the spares'
``dont_touch`` nets (ODB-0364) and then their cells (ODB-0370). A third ran
to the end and failed the sign-off command's ``grid`` check: 5,150 supply
pins of spare gates were on no net, because ``global_connect`` passes over
``dont_touch`` cells. The spares now join ``VDD`` and ``VSS`` when they are
made, the spare check fails on a spare supply pin on no net, and route-11 is
the build after that fix.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - synthesis
     - 0.8
     - 41,282 logic cells, 5,034 flops, as release 1.1
   * - global placement
     - 4.2
     - 103 spare islands of 27 cells (2,781 cells) made after global
       placement, 72 front-end registers over their pins
   * - clock tree and repair
     - 1.6
     - 652 trunk nets (632 in release 1.1), the 206 spare flip-flops on
       leaves
   * - global route and repair
     - 5.7
     - no overflow, 40 diodes
   * - trunk route
     - 1.5
     - 979, 8, 1, 1 and 0 violations, no antenna violation
   * - detailed route
     - 14.5
     - 10,703, 2,191, 1,713, 25 and 0 violations, then two rounds of
       antenna repair (18 and 5 diodes) routed to 0
   * - fill and report
     - 4.6
     - trunk wiring restored on the trunk nets before fill

Sign-off
--------

Signoff-8 passed 29 checks and failed ``rebuilt`` alone, because the views
committed at that point were release 1.1's. Lock, frozen, levels and record
had nothing to judge in the clone. No check needed a listing for the spares:
``structure``, ``equiv``, ``rtl``, ``crossings``, ``electrical`` and ``grid``
pass with the configuration of release 1.1. ``make checks`` and ``make
check_views`` passed in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.245 / +0.279
     - +1.227 / +0.219
     - +1.696 / +0.111
   * - shift
     - +3.221 / +0.181
     - +5.420 / +0.145
     - +6.506 / +0.058

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 and own checks on route-11
     - signoff-7 and own checks on route-10
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - static drop
     - 2.31 mV (0.19%)
     - 2.45 mV (0.20%)
   * - power on the workload
     - 50.67 mW (clock 19.99 mW)
     - 46.76 mW
   * - insertion delay, skew
     - 2.087 ns, 0.470 ns over 5,171 sinks
     - 2.069 ns, 0.436 ns over 4,965 sinks
   * - clock slew at the tree pins
     - at most 0.202 ns
     - at most 0.186 ns
   * - trunk rule
     - 652 of 652 trunk nets pass, 42.9 mm Metal4, 62.9 mm Metal5, no
       spacing offence among 14,117 shapes
     - 632 of 632, 37.4 mm Metal4, 57.3 mm Metal5
   * - front end, worst setup and hold
     - +0.270 ns (``dac_baseline[23]``), +0.266 ns (fast,
       ``adc_sample[14]``)
     - +0.254 ns, +0.263 ns
   * - utilization (cells and memories over the core)
     - 60.6%, spares 1.10%
     - 59.4%

The spare figures of ``scripts/check_spares.tcl`` on route-11 are 103
islands with 206 flip-flops, 206 each of MUX2, NAND2, NOR2 and inverters,
103 each of the other gates, 206 diodes and 618 tie cells. The farthest
standard cell lies 188.5 um from the nearest spare flip-flop and 166.4 um
from the nearest spare gate (limit 220 um each, Manhattan).

Four figures moved against release 1.1, each for a reason of the spares.
The spare flip-flops add 206 sinks to the clock tree and 20 trunk nets above
them, which adds 3.9 mW of clock power, 34 ps of skew and 16 ps of clock
slew, all within their limits. The worst shift-mode setup check at the slow
corner is now the recovery of a spare flip-flop in island c06_r07 from
``core_rst_n`` (+3.221 ns, was +3.970 ns on a functional register), since
the spares take the core reset from the nearest register's reset net and
the test-mode reset reaches the far islands through it. The functional
margins all rose, by 23 ps of setup and 21 ps of fast shift hold.
