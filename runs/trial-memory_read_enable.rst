What-if: memory enables when a bank is idle
===========================================

The eight histogram macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``) are already
enabled only in the cycles that access them, so gating their enable further
saves nothing. What remains in an idle cycle is the read enable, which the
wrapper holds high whenever the macro does not write. The measure drives
``A_REN`` with ``enable & ~write`` in ``bank_sram``. The what-if below is an
activity what-if on the base's tree-stage database (route-11, ``4_cts.odb``)
with no netlist change, and, for the reason given under Results, the estimate
to use is the one computed from the macro's states.

Enables in the RTL
------------------

``bank_lane`` drives the enable of each of its two macros in the cycles of a
lane read (a request of that set that is not forwarded), a lane write (stage W
of that set) or a maintenance access from ``frame_drain`` (the clear after
reset, and the read and zero write of each record in a drain). The write
enable is the lane write or a maintenance write. ``bank_sram`` passes the
enable to ``A_MEN`` blocked by ``test_mode``, the write to ``A_WEN``, and the
inverted write to ``A_REN``, with ``A_BM`` all ones and ``A_DLY`` high.

In the workload every macro has the same activity. The sign-off activity of
eco-1 gives ``A_MEN`` a duty of 0.1595 (2.54e7 changes per second), ``A_WEN``
0.0890 and ``A_REN`` 0.9110. Counted on the RTL (``scripts/enable_duty.sh``),
each macro is enabled in 4,635 of 29,056 cycles, 2,587 writes and 2,048 reads,
with no enabled cycle without an access and no write without the enable.

Energy of the macro
-------------------

The typical view that sign-off used gives the clock pin's internal energy per
rising edge by the state of the three enables.

.. list-table::
   :header-rows: 1

   * - ``A_MEN``
     - ``A_WEN``
     - ``A_REN``
     - energy (pJ)
   * - low
     - low
     - low
     - 0
   * - low
     - low
     - high
     - 0.354
   * - low
     - high
     - low
     - 0.554
   * - low
     - high
     - high
     - 2.127
   * - high
     - low
     - high
     - 68.897 (read)
   * - high
     - high
     - low
     - 80.016 (write)
   * - high
     - high
     - high
     - 91.423
   * - high
     - low
     - low
     - 0

The other pins cost little. ``A_MEN`` takes 0.173 pJ per rise, and an address
or data bit about the same energy with the enable low as high (0.23 and
0.10 pJ per data-bit rise and fall). Leakage is 0.40 uW.

Results
-------

The timer weighs each state by the product of the three pins' duties, as if
the pins were independent. They are not: ``A_REN`` is the inverse of
``A_WEN``, and a write happens only with ``A_MEN`` high. ``python3
scripts/power_measures.py memories`` computes the clock-pin power both ways,
per macro.

.. list-table::
   :header-rows: 1

   * - clock-pin power per macro (uW)
     - now
     - ``A_REN`` qualified
     - change
   * - timer, pins independent
     - 1,295.9
     - 230.6
     - −1,065.3
   * - states of the workload
     - 1,473.4
     - 1,437.7
     - −35.7

With independent pins, qualifying ``A_REN`` makes most reads disappear from
the timer's count, which is not what the circuit does. The activity what-if
shows exactly that error.

.. list-table::
   :header-rows: 1

   * - power (mW)
     - base, tree stage
     - ``A_REN`` qualified
     - change
   * - total
     - 51.387
     - 42.866
     - −8.521
   * - macros
     - 10.481
     - 1.960
     - −8.521

The estimate to use is the one from the states: 35.7 uW per macro, 0.29 mW
for the eight, the energy of the idle state with ``A_REN`` high (0.354 pJ in
0.84 of the cycles). The same count shows that the timer's model understates
the macros in the sign-off of eco-1. The states give 11.79 mW for the eight
clock pins against the 10.37 mW that the timer books for them, because it
counts 13% of the cycles as reads instead of 7%, and 0.1% as writes instead of
9% (with another 1.3% in the state with both enables high, which never
occurs).

Gating the macro clock in idle cycles would save the same 0.354 pJ and about
0.7 uW of pin switching per macro, at the cost of a clock gate in front of
each macro on the read path, so it is not proposed. The data inputs of the
two macros of a lane are shared, so 69% of their changes reach a macro that is
not enabled, about 7 uW per macro, which is not worth 64 gates per macro.

Cost
----

The inverter on each ``A_REN`` becomes a NOR2 with one inverted input
(``sg13g2_nor2b_1``, 9.1 um² against 5.4 um²), about 30 um² more in all. ``A_REN`` then follows the
enable's path, which has 2.17 ns of setup slack at the slow corner today
(``bank_a3``, from ``update_set``, release-4 sign-off of eco-1) against
4.59 ns for ``A_REN``, so about 2 ns remain after one more gate. Hold slack
of both pins is about 1.4 ns today. Verification needed: the drain, readout
and workload runs on the RTL, the memory model's behaviour with ``A_REN`` low
in idle cycles, gate-level simulation and the full sign-off.

Run
---

The estimate ran with one thread, in 65 s (67 s for the base), on the base's
``4_cts.odb`` and the activity of the release-4 sign-off of eco-1::

  ODB=<base results>/4_cts.odb ACTIVITY=<sign-off run>/activity/activity.tcl \
    OVERRIDE=trials/memory_read_enable/override.tcl OUT=build/trials/memory_read_enable \
    openroad -no_init -threads 1 -exit scripts/power_estimate.tcl

The state counts come from ``sh scripts/enable_duty.sh <sign-off run>``, and
the table per macro from ``python3 scripts/power_measures.py memories`` with
the run folder, the memory's typical view and the probe lines.
