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
figures of signoff-9, and gave SIGNOFF PASS with 33 checks passed, lock,
frozen, rebuilt, goals, faults and record among them
(``runs/excerpts-1.2-1.3.txt``).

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
   * - insertion delay, skew, clock slew
     - 2.088 ns, 0.470 ns, 0.202 ns
     - 2.087 ns, 0.470 ns, 0.202 ns
   * - trunk rule
     - 652 of 652 trunk nets pass, lengths equal to the base, no spacing
       offence
     - 652 of 652
   * - spares
     - 28 used; farthest standard cell 219.0 um from an unused spare
       flip-flop, 166.4 um from an unused spare gate
     - 188.5 um and 166.4 um
   * - scan flush
     - 8 chains, 1,518 shift cycles, chains 3, 4 and 5 one or two cells
       longer
     - 8 chains, 1,516 shift cycles
   * - front end, worst setup and hold
     - +0.270 ns, +0.265 ns (fast)
     - +0.270 ns, +0.266 ns

Every margin of release 1.2 holds on the change within 4 ps. The worst new
path is the read-back into ``access_rdata[0]`` at +1.98 ns of setup at the
slow corner (+2.75 ns in the base), and the worst hold through a new cell is
a scan hop into ``spare_c07_r04_flop0`` at +0.196 ns at the fast corner.
Four-state reset passes on the change's RTL in ``make checks`` and fails on
the final netlist of route-11 and eco-1 alike (``make four_state_netlist``),
because ``scan_out[4]`` shows ``access_addr[11]``, a held register of the
register port without reset. That miss is listed in the release notes.
