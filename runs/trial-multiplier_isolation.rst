What-if: operand isolation of the speculative tail multipliers
==============================================================

The pile-up resolver of each pad forms three tail products (``u_tail_1`` to
``u_tail_3``) from ``early_residual`` in every cycle, because the products
must be ready in the cycle after a peak decision. They are used only in that
cycle. The measure feeds the three multipliers from their own operand
register, which loads the next ``early_residual`` only when the next cycle can
be a peak, so the multipliers hold still in the other cycles. The figures
below are activity what-ifs on the base's tree-stage database (route-11,
``4_cts.odb``) with no netlist change. The override lowers the toggle rate of
every pin of the multipliers' cells by the measured share, and the operand
register and its gate are not in the netlist, so their cost is given
separately.

Multipliers and their cones
---------------------------

A multiplier's cone is the set of combinational cells whose outputs reach
nothing but the D pins of its product register, found backwards from those
pins up to registers. Cells that also feed other logic, such as the buffers
on ``early_residual``, are counted apart as shared with the inputs. Power is
that of the release-4 sign-off of eco-1 (typical corner, SPEF), added up over
the four pads.

.. list-table::
   :header-rows: 1

   * - multiplier
     - cells (4 pads)
     - cone power (uW)
     - product used in
     - inputs change
   * - ``u_tail_1`` (``early_residual`` × T1)
     - 2,829
     - 994.5
     - cycles after a peak, 0.282
     - every cycle
   * - ``u_tail_2`` (× T2)
     - 2,967
     - 699.6
     - cycles after a peak, 0.282
     - every cycle
   * - ``u_tail_3`` (× T3)
     - 2,885
     - 481.3
     - cycles after a peak, 0.282
     - every cycle
   * - the three together, with the cells they share
     - 8,712
     - 2,217.3
     - 0.282
     -
   * - ``u_lead_multiplier`` of the baseline restorer
     - 2,829
     - 316.6
     - cycles after a hit, 0.282
     - at a hit
   * - ``tracked_list.g_entry[0..1]`` products
     - 5,840
     - 22.7
     - every cycle with a live entry, 0.846
     - never (taps T4 to T15 are 0)

The cells shared with other logic add 45 to 95 uW per speculative multiplier.
The products of the list entries are used in every cycle with a live entry,
and the inputs of the lead multiplier change only at a hit, so only the three
speculative multipliers are worth isolating. They take 2.2 mW in the
workload, in which each pad has a peak in 8,192 of 29,056 cycles. With fewer
hits the share of unused products grows.

Isolation
---------

The product of cycle n is needed only if cycle n is a peak, which is known
late in that cycle, after the multipliers have started. A hit cannot follow a
hit, and a peak needs ``early_residual`` above ``hit_threshold``, and both are
known one cycle ahead, so the operand register loads the next
``early_residual`` when

``!peak && (hit_valid ? early_residual_after_hit : early_residual_no_hit) > hit_threshold``

and holds otherwise. Counted on the RTL with the workload
(``scripts/enable_duty.sh``), the enable is true in 0.49 of the cycles, and
the operand bits change 0.604 times as often as those of ``early_residual``.
Two other forms were counted and rejected. AND gates that force the operand to
zero leave 0.91 of the changes, since every isolated cycle switches bits to
zero and back, and put a gate on the multiplier path. An operand that loads
only in the peak cycle itself would leave 0.35, but the peak is not known in
time.

Results
-------

.. list-table::
   :header-rows: 1

   * - power (mW)
     - base, tree stage
     - with isolation
     - change
   * - total
     - 51.387
     - 50.459
     - −0.928
   * - internal
     - 40.172
     - 39.773
     - −0.399
   * - switching
     - 11.199
     - 10.670
     - −0.530

.. list-table::
   :header-rows: 1

   * - pad
     - cone cells
     - cone power, base (uW)
     - operand share
     - saving (uW)
   * - 0
     - 2,089
     - 538.5
     - 0.604
     - 224.0
   * - 1
     - 2,207
     - 576.1
     - 0.603
     - 239.5
   * - 2
     - 2,123
     - 522.0
     - 0.608
     - 215.4
   * - 3
     - 2,291
     - 610.3
     - 0.608
     - 249.6

The saving per pad includes 10.7 uW on the D pins of the 36 product
registers. The override finds the cones itself in the database and reports
2,089, 2,207, 2,123 and 2,291 cells, the same counts as the netlist analysis
of ``scripts/power_measures.py``. The product registers' outputs and the logic
behind them keep their activity, which understates the saving a little.

Cost
----

Per pad the measure adds 12 operand flip-flops without reset, one clock gate
and the enable. The comparison with ``hit_threshold`` can move one cycle
earlier into a registered flag that also serves the peak decision, so it adds
one flip-flop and an AND instead of a second comparator. That is 13
flip-flops (63.5 um²), one ``sg13g2_slgcp_1`` (30.8 um²) and two small gates,
about 880 um² per pad and 3,500 um² in all. The operand flip-flops are
clocked in 0.49 of the cycles and their data follow ``early_residual``, about
45 uW per pad with the gate and the flag, so about 0.2 mW in all. The net
saving is about 0.7 mW in the workload.

The multipliers' path keeps its logic but starts at the operand register,
which has a smaller load than ``early_residual``. That path has the least
slack in the pad channel today (0.67 ns at the slow corner into
``u_tail_1.tail[10]`` of pad 3, release-4 sign-off of eco-1), so nothing may
be put in front of the multipliers. The enable is formed from the D input of
``early_residual`` (3.31 ns of slack today) through a 13-bit comparison, about
1 ns at the slow corner, and ``peak`` (2.64 ns of slack today), so about 2 ns
should remain at the clock gate. The peak decision gets shorter if it reads
the registered flag.

Verification needed: the resolver and workload runs on the RTL, which check
the hits, their classes in the frames and the baseline against the model, an
assertion bound
in the testbench that the operand equals ``early_residual[11:0]`` in every
cycle with ``peak``, the clock gate checker, the four-state reset check
because the operand register has no reset, gate-level simulation and the full
sign-off.

Run
---

The estimate ran with one thread, in 68 s (67 s for the base), on the base's
``4_cts.odb`` and the activity of the release-4 sign-off of eco-1::

  ODB=<base results>/4_cts.odb ACTIVITY=<sign-off run>/activity/activity.tcl \
    OVERRIDE=trials/multiplier_isolation/override.tcl OUT=build/trials/multiplier_isolation \
    openroad -no_init -threads 1 -exit scripts/power_estimate.tcl

The base figures come from the same command without ``OVERRIDE``. The shares
come from ``sh scripts/enable_duty.sh <sign-off run>``, and the cone table
from ``python3 scripts/power_measures.py multipliers`` with the run folder,
the eco-1 netlist, the typical Liberty files and the probe lines.
