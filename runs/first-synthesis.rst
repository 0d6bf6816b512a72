First synthesis and the tracked-pulse count
===========================================

Run ``synth-1`` synthesized the full RTL (commit ea0977c) with the flow's
settings: slang front end, ``ABC_AREA = 1`` and ABC's buffers removed. The
count comes from ``scripts/count_cells.tcl`` on ``1_synth.odb`` and leaves out
buffers, which the flow strips before placement.

.. list-table::
   :header-rows: 1

   * - ``TRACKED_PULSES``
     - cells without buffers
     - standard-cell area
   * - 2
     - 41,465
     - 0.591 mm²
   * - 3
     - 45,348
     - 0.637 mm²
   * - 4
     - 48,952
     - 0.674 mm²

The plan expected 31,000 cells at 3 tracked pulses. No value from 2 to 4
reaches it, so ``TRACKED_PULSES`` is set to 2, the nearest, and the planned
size is corrected to the measured 41,465. The limits were later set to this
count, which the size check passes up to 62,198 cells (the ceiling at the time
of this run was 62,000).

The units that grew past the plan are the histogram engine (about 8,000 cells
against 4,000, of which 2,143 are flip-flops in queue entries, read registers
and sum registers), the register file (830 configuration flip-flops and 80
clock gates) and the pad channel, where the T[1] product and the lead
product added about 1,400 cells per pad to the plan's figure. At 2 tracked
pulses a pad channel is about 5,900 cells.

What was not run: no equivalence check and no gate-level simulation of this
netlist.
