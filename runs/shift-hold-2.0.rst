Shift hold of release 2.0
=========================

The worst hold check of release 2.0 is in shift mode at the fast corner,
+0.019 ns in signoff-13 on route-15, against +0.058 ns in signoff-10 on eco-2
(release 1.3). It is the hop from ``scan_in[5]`` into the first cell of
chain 5. The same path is also the worst shift hold at the slow corner
(+0.077 ns) and the typical corner (+0.080 ns) in signoff-13.

Path
----

The figures are from signoff-13's shift hold report at the fast corner, and
from the flow's own path report of route-15 (``make paths``), which reads
the flow's extraction.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-13
     - route-15, ``make paths``
   * - start
     - ``scan_in[5]``
     - ``scan_in[5]``
   * - end
     - ``u_register_file.g_pad[2].g_tap[14].u_template.value[4]``, pin
       ``SCD``
     - the same
   * - launch clock arrival, early (ns)
     - 0.757, at ``u_register_file.g_pad[1].u_hit_threshold.value[1]``
     - 0.775, at ``u_permit_unit.g_sum[1].upper[7]``
   * - data delay (ns)
     - 0.103 (driving cell 0.012, ``scan_in_5_buffer`` 0.065, wire 0.026)
     - 0.109
   * - capture clock arrival, late (ns)
     - 0.895
     - 0.914
   * - hold requirement (ns)
     - −0.055 (library hold −0.105, uncertainty +0.050)
     - −0.055
   * - slack (ns)
     - +0.019
     - +0.025

The shift constraints give every ``core_clk`` input a minimum delay of
0.0 ns against the register nearest the mean clock arrival, so the data
leaves at that register's early arrival. The mean at the fast corner, midway
between early and late, is 0.797 ns in signoff-13. The two runs pick
different reference registers because their parasitics differ.

The capture register is a template register behind its own clock gate. Its
clock leaves the leaf ``clkbuf_leaf_24_core_clk`` at 0.673 ns and passes the
gate (``u_template.u_clock_gate``, 0.098 ns) and two ``sg13g2_buf_16`` of the
gated net (0.069 and 0.052 ns), so it arrives 0.056 ns after the mean before
derating (signoff-13). The derates then move launch and capture 0.082 ns
further apart, and the report credits no reconvergence pessimism, although
both clock paths share the root buffer, ``clkbuf_0_core_clk`` and two delay
buffers (0.290 ns early against 0.320 ns late).

The next shift hold checks at the fast corner in signoff-13 are:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``scan_in[4]`` to ``u_template.value[5]`` of the same tap, first cell
       of chain 4
     - +0.026
   * - ``u_register_port.u_core_reset_sync.q`` to ``scan_out[4]``
     - +0.028
   * - ``u_register_file.access_rdata[29]`` to a lane's ``w_set``, a scan hop
       between registers
     - +0.092
   * - ``scan_in[7]`` to the first cell of chain 7
     - +0.098

The DAC outputs follow at +0.090 ns (``dac_baseline[15]``) in the flow's
path report of route-15.

Cause
-----

The path report of release 1.3 is not committed. The records of releases
1.2 and 1.3 give only the figure (+0.058 ns in signoff-9 and signoff-10), and
the last record that names the worst shift hold paths is that of release 1.1
(``scan_out[4]`` and ``dac_baseline[14]``, +0.037 ns in signoff-7). The cause
below is therefore read from route-15 and the flow, and not compared path by
path with release 1.3.

The shift paths at the block's ports are never repaired for hold (see
below). Chains 4 and 5 of route-15 start at two template registers of pad 2,
whose data path is only the port's buffer and whose clock comes late through
their clock gate, so these hops have no delay to set against the late
capture. The six other chains start at ungated registers near the mean
arrival or have a longer wire from their pin, and their first hops hold
+0.098 ns (``scan_in[7]``, signoff-13) to +0.248 ns (``scan_in[0]``, in a
timer session on route-15 with signoff-13's fast-corner parasitics, which
gives the same +0.019 ns on ``scan_in[5]``). The chain heads follow from
``scripts/scan_stitch.tcl``, which starts each chain at the lowest register
in the west half of its strip, and from the placement of release 2.0, whose
RTL and spare islands differ from release 1.3's and so move the strips.
Which registers began chains 4 and 5 in release 1.3 cannot be read from the
records.

The other changes of release 2.0 do not lower this path. The lighter tree of
``flow/clock.mk`` and the reserved leaf loads of ``flow/clock_prepare.tcl``
and ``flow/clock_tree.tcl`` leave the skew at 0.457 ns in the clock check of
route-15, against 0.470 ns on eco-2. The front-end branch arrives later than
in release 1.3 (1.92 ns in the clock check of route-15 against 1.81 ns on
eco-2), which raises the DAC outputs' shift hold. Ending every chain on a
reset register changes only the chain tails, and it put
``u_core_reset_sync.q`` ahead of ``scan_out[4]`` (+0.028 ns in signoff-13).
``HOLD_SLACK_MARGIN`` has been 0.15 ns since the first clock tree.

Flow setting
------------

The flow repairs hold at the tree stage and after global routing, to
``HOLD_SLACK_MARGIN`` = 0.15 ns (``flow/clock.mk``), with the functional
constraints and ``scan_enable`` and ``test_mode`` left free. Those constraints
have no hold check from ``scan_in`` (``set_false_path -hold``), none at all
to ``scan_out``, and time the DAC outputs against the clock pin and not
against the mean arrival. The margin therefore reaches the scan hops between
registers and no shift path at a port. The DAC outputs' shift hold is set by
the front-end branch's guard in ``flow/clock_tree.tcl`` (arrival 0.25 ns
before the latest sink), and the hops at ``scan_in`` and ``scan_out`` get
whatever the chain order and the port buffers leave.

Raising it
----------

One ``sg13g2_dlygate4sd3_1`` adds about 0.23 ns at the fast corner (0.231 to
0.234 ns on the ADC inputs in the front-end report of route-15). One such
cell behind ``scan_in_4_buffer`` and ``scan_in_5_buffer`` would take both hops
to about +0.25 ns, and one ahead of ``scan_out[4]`` would do the same for the
next path. Their setup cost is negligible, because ``scan_in[5]`` keeps
7.6 ns of setup slack against its 8.333 ns bound in the functional mode and
22.8 ns in shift (slow corner, a timer session on route-15 with signoff-13's
parasitics). The cost is a layout change. On the release 2.0 base it is a
change in metal on the islands' spare delay cells, with a sign-off of its
own. In a new base, the flow can add the shift constraints to its hold repair
for the scan ports alone, or the stitching can start each chain at an
ungated register. The DAC outputs must stay out of such a repair, because
any delay there comes off the design's worst setup path (``dac_baseline[12]``,
+0.157 ns in signoff-13). A larger ``HOLD_SLACK_MARGIN`` alone would not
reach these paths, and it would add delay cells elsewhere.

The compact derivative
----------------------

The compact derivative's release build (compact-2, signoff-16) reports the
same figure by the same mechanism: its worst hold check is in shift mode at
the fast corner, +0.035 ns, the hop from ``scan_in[4]`` through
``scan_in_4_buffer`` into the first cell of chain 4,
``u_register_file.g_pad[2].g_tap[3].u_template.value[9]``. The data leaves
at 0.853 ns, the early arrival of the reference register
(``u_register_file.g_pad[0].count[20]``), and reaches the pin at 0.964 ns,
while the template register's gated clock arrives at 0.985 ns, so the hold
requirement of −0.057 ns (library −0.107, uncertainty +0.050) leaves
+0.035 ns. The derivative places a ``sg13g2_dlygate4sd3_1`` in front of every
``scan_out`` buffer, since its first build missed the output hold at
``scan_out[4]`` by 0.105 ns, but the ``scan_in`` hops stay as the chain order
leaves them, as in the base.
