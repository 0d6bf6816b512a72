Release build 1.3
=================

Run eco-1 is the layout of release 1.3, the pad mask (``PERMIT_PAD_MASK``)
made in metal on route-11, the layout of release 1.2. It was built in the
build folder of route-11's clean build, after that clone was checked out at
commit 8709a86, by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``. Make
reran only the change's stages, because no input of a base stage had changed
in content: the copy of the sources with ``eco/pad_mask.patch``, the
reference synthesis of the change, the change itself
(``flow/eco_pad_mask.tcl``, 18 minutes at 4 threads), the final database and
GDS of the change, the views, the sign-off command (signoff-9, 44 minutes),
the own checks and the view checks. A build of the base and the change from
an empty folder was not run for release 1.3. Run release-4 then applied the
release bars to the same build from commit b16ff92, which adds the views and
figures of signoff-9.

The change
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - reference synthesis
     - 85,740 cells with buffers, 41,733 logic cells (41,282 in the base)
   * - rewiring
     - 28 spare cells of islands c07_r04, c08_r04, c08_r03 and c08_r02, 66
       nets rewired, 28 of them new, five flip-flops spliced into chains 3,
       4 and 5 (631, 631 and 630 cells)
   * - incremental route
     - 129, 14, 11 and 0 violations with the trunks held; no antenna
       violation on a rewired net, so no spare diode was used; every trunk
       net's wiring equal to the base's after routing
   * - routed length
     - 8,976 um on the rewired nets, 4,357 um of them in the base, so
       4,620 um added (``scripts/report_eco.tcl``)

Sign-off
--------

Signoff-9 passed 30 checks and failed ``rebuilt`` alone, because the views
committed at that point were release 1.2's (four entries of each Liberty
model differ, the setup and hold of ``reg_wdata[9]``). Lock, levels and
record had nothing to judge in the clone. ``frozen`` found no change to the
base layers, pins, outline, ports or clock tree, and gave 0 cells added,
removed, moved or resized and 70 nets rerouted, the 66 rewired nets and four
neighbours that the router moved. ``equiv`` proved 5,039 registers, 132
outputs and 2,272 macro inputs equal to the reference synthesis, and ``rtl``
5,087 registers to the patched RTL. ``gatesim`` passed all twelve runs on
both netlists, ``+test=mask`` among them, and ``faults`` caught all 12
planted faults, ``pad_mask_gap_only`` among them.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.245 / +0.280
     - +1.227 / +0.219
     - +1.696 / +0.111
   * - shift
     - +3.225 / +0.180
     - +5.422 / +0.145
     - +6.508 / +0.058

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9 and own checks on eco-1
     - signoff-8 and own checks on route-11
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - static drop
     - 2.31 mV (0.19%)
     - 2.31 mV (0.19%)
   * - power on the workload
     - 50.68 mW
     - 50.67 mW
   * - coverage, mutants
     - 99.1% lines, 96.7% branches; 93.3% and 90%
     - 99.1%, 96.7%; 93.3% and 90%
   * - bench
     - 4.0 hits per slot, 0 overflows, permit latency 11 cycles
     - the same
