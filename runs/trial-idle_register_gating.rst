What-if: clock gates on idle registers
======================================

The measure puts a clock gate (``clock_gate``) in front of registers that hold
their value in most cycles of the testbench's workload but are clocked every
cycle, because no gate sits between them and ``core_clk``. Each gate uses an
enable that the RTL already forms. The figures below are activity what-ifs on
the base's tree-stage database (route-11, ``4_cts.odb``) with no netlist
change. The gated clock pins toggle at the share of cycles in which the enable
is true, every other pin keeps the activity of the workload, and the gates
themselves are not in the netlist, so their cost is given separately.

Idle registers
--------------

A flip-flop counts as idle when its clock pin toggles in the workload while
its D or Q pin never does, and when tracing its clock pin back through buffers
and inverters reaches the clock port without a clock gate. The activity is
that of the release-4 sign-off of eco-1, and the clock-pin power is the
flip-flop's internal power in that sign-off (typical corner, SPEF), which for
an idle flip-flop is the power of its clock pin. Registers of the four pad
channels, tag stages, sums and list entries are added up over their copies.

.. list-table::
   :header-rows: 1

   * - register
     - flip-flops
     - idle
     - clock-pin power of the idle ones (uW)
     - enable in the RTL
     - idle because of
   * - ``u_permit_unit.sum[0..7]``, upper 21 bits
     - 168
     - 149
     - 775.1
     - any gap or injection hit, or a clear
     - workload and design (see below)
   * - ``tracked_list.g_entry[0..1]`` tail product, 4 pads
     - 96
     - 96
     - 511.2
     - entry live (``write`` or ``age`` not 0) in this or the last cycle
     - workload
   * - ``tracked_list.tap``, 4 pads
     - 80
     - 80
     - 420.5
     - entry live (``write`` or ``age`` not 0)
     - workload
   * - ``u_register_file.hit_count[0..3]``
     - 128
     - 72
     - 373.9
     - ``hit_valid`` of the pad
     - run length
   * - ``u_tail_3.tail``, 4 pads
     - 48
     - 24
     - 130.0
     - ``peak``
     - workload
   * - ``tag_stage.position_turn``, 4 pads
     - 36
     - 24
     - 125.9
     - restart or end of the last slot
     - run length
   * - ``u_histogram_engine.queue_overflows``
     - 16
     - 16
     - 84.4
     - any ``overflow``
     - workload
   * - ``u_slot_tagger.marker_errors``
     - 16
     - 16
     - 83.1
     - ``misplaced``
     - workload
   * - ``u_set_control.overrun_count``
     - 16
     - 16
     - 83.0
     - ``turn_start``
     - workload
   * - ``u_set_control.acquire_turns``
     - 16
     - 15
     - 78.2
     - ``turn_start``
     - run length
   * - ``u_set_control.frame_number``
     - 16
     - 13
     - 67.5
     - ``turn_start``
     - run length
   * - ``u_baseline_restorer.baseline``, 4 pads
     - 64
     - 12
     - 66.5
     - none
     - workload
   * - ``u_lead_multiplier.tail``, 4 pads
     - 48
     - 12
     - 64.7
     - ``hit``
     - workload
   * - ``u_tail_2.tail``, 4 pads
     - 48
     - 12
     - 63.2
     - ``peak``
     - workload
   * - ``dac_code``, 4 pads
     - 32
     - 12
     - 62.8
     - none
     - workload
   * - ``u_hit_queue.count``, 4 queues
     - 16
     - 6
     - 32.5
     - none
     - workload
   * - ``u_permit_unit.open_turn``
     - 9
     - 6
     - 31.2
     - ``turn_passed``
     - run length
   * - ``u_permit_unit.sum[0..7]``, low 3 bits
     - 24
     - 6
     - 31.2
     - as the upper bits
     - workload
   * - ``u_hit_merger.frontier_turn``
     - 9
     - 6
     - 31.1
     - none
     - run length
   * - ``u_set_control.drain_turn``
     - 9
     - 6
     - 31.1
     - ``turn_start``
     - run length
   * - ``u_slot_tagger.current_turn``
     - 9
     - 6
     - 31.1
     - ``start``
     - run length
   * - ``u_tail_1.tail``, 4 pads
     - 48
     - 4
     - 22.3
     - ``peak``
     - workload
   * - ``sample``, 4 pads
     - 40
     - 4
     - 22.1
     - none
     - workload
   * - ``u_permit_unit.window_parity``
     - 4
     - 4
     - 20.8
     - none that pays
     - run length
   * - ``u_frame_drain.landed``, ``outstanding``
     - 6
     - 3
     - 16.7
     - none
     - workload
   * - ``u_permit_unit.clear_window``
     - 2
     - 2
     - 10.4
     - none (pulse)
     - run length
   * - ``u_register_port.reg_rdata``, ``access_addr`` (``reg_clk``)
     - 44
     - 12
     - 13.0
     - ``ack_rise``, ``idle``
     - workload
   * - ``u_core_reset_sync.stage1``, ``u_reg_reset_sync.stage1``,
       ``u_register_port.reset_done``
     - 3
     - 3
     - 7.5
     - none
     - design
   * - ``u_readout_stage.spare_valid``
     - 1
     - 1
     - 5.2
     - none
     - workload
   * - ``u_set_control.frame_overrun``
     - 1
     - 1
     - 5.2
     - ``turn_start``
     - workload
   * - total
     - 1,053
     - 639
     - 3,301.6
     -
     -

"Workload" means that the testbench never drives the register: its template
has no taps beyond T3, its signal levels leave the top bits of the sample,
baseline and products at zero, and it has no overflow, overrun, misplaced
marker or readout stall. "Run length" means the top bits of a counter that
would change in a longer run (the workload has 4 turns of 6,144 samples and
8,192 hits per pad). Only a few bits are idle by design: the first stages of
the reset synchronizers, and the top 10 bits of the four one-turn permit
sums, which cannot exceed 4 × 3,072 hits per turn. The 206 spare flip-flops
on ``core_clk`` leaves are idle as well (1,069.0 uW of clock-pin power) but
are not RTL registers.

Gates and enables
-----------------

Every register of the table with an enable gets a gate, so whole registers
are gated and not only their idle bits. The share is the fraction of the
29,056 workload cycles in which the enable is true, counted on the RTL by
``scripts/enable_duty.sh``.

.. list-table::
   :header-rows: 1

   * - gated registers
     - flip-flops
     - enable
     - share
     - new gates
   * - ``u_set_control`` frame registers (``acquire_set``, ``acquire_turns``,
       ``frame_overrun``, ``frame_number``, ``overrun_count``, ``drain_turn``)
     - 59
     - ``turn_start``
     - 0.00017
     - 1
   * - ``queue_overflows``
     - 16
     - any ``overflow``
     - 0
     - 1
   * - ``marker_errors``
     - 16
     - ``misplaced``
     - 0
     - 1
   * - ``current_turn``
     - 9
     - ``start``
     - 0.00017
     - 1
   * - ``position_turn`` of the 4 tag stages
     - 36
     - restart or end of the last slot
     - 0.00017
     - 4
   * - ``open_turn``
     - 9
     - ``turn_passed``
     - 0.00014
     - 1
   * - permit sums, all 24 bits of 8 sums
     - 192
     - any ``gap_hit``, ``inj_hit``, ``clear_turn``, ``clear_window``
     - 0.0043
     - 1
   * - ``hit_count`` of 4 pads
     - 128
     - ``hit_valid`` of the pad
     - 0.282
     - 4
   * - ``u_tail_1`` to ``u_tail_3`` products of 4 pads
     - 144
     - ``peak``, the existing ``amplitude_clk``
     - 0.282
     - 0
   * - lead products of 4 pads
     - 48
     - ``hit``
     - 0.282
     - 4
   * - tracked-list taps and tail products of 8 entries
     - 176
     - entry live
     - 0.846
     - 8
   * - total
     - 833
     -
     -
     - 26

The tail products of the resolver are used only in the cycle after a peak,
so they can share the gated clock of ``hit_amplitude``. The tail product of a
list entry must still load once after the entry expires, so that it returns
to zero, which takes one flip-flop per entry holding the live flag of the last
cycle.

The estimate removes the clocks once the clock nets have their wire, because
the timer otherwise gives every pin of a clock network the full clock rate
over any annotation. The override then sets each gated clock pin to the share
of its annotated rate and duty, and it stops if a clock is still defined. The
estimate lists all 833 pins among those whose activity differs from the
activity file.

Results
-------

.. list-table::
   :header-rows: 1

   * - power (mW)
     - base, tree stage
     - with the gates
     - change
   * - total
     - 51.387
     - 48.509
     - −2.878
   * - internal
     - 40.172
     - 37.294
     - −2.878
   * - switching
     - 11.199
     - 11.199
     - 0
   * - register clock pins
     - 9.944
     - 7.035
     - −2.910

.. list-table::
   :header-rows: 1

   * - gated registers
     - saving (uW)
   * - permit sums
     - 984.1
   * - resolver tail products
     - 449.1
   * - ``hit_count``
     - 427.6
   * - ``u_set_control`` frame registers
     - 298.9
   * - ``position_turn``
     - 175.4
   * - ``queue_overflows``, ``marker_errors``
     - 166.2
   * - lead products
     - 148.1
   * - tracked-list taps and tail products
     - 140.7
   * - ``current_turn``, ``open_turn``
     - 87.7

A flip-flop's clock pin at the full rate costs 5.2 uW at this stage. The
clock-pin group falls by a little more than the total, because the other
internal power of the gated registers rises by 0.03 mW in the estimate.

Cost
----

The gates add 26 ``sg13g2_slgcp_1`` (30.8 um² each), 8 flip-flops for the
live flags (63.5 um² each) and about 30 small gates for the enables that are
not yet single nets, about 1,600 um² in all. Synthesis now builds a feedback
multiplexer for 297 of these flip-flops (``$_DFFE_`` registers), and a part of
them goes when the enable moves to the gate. The new gates draw about
0.15 mW (the base's gates average 2.3 uW each), and the live flags about
0.05 mW. Not in the what-if either is the saving on the clock tree: about 590
flip-flop clock pins of 2.9 fF each leave the free-running leaves, worth about
0.3 mW of pin switching, and more with their wire. The net saving is thus
about 2.7 mW. About 1.5 mW of it comes from registers that change at most
once per turn or on a gap or injection hit (permit sums, turn counters and
frame registers), so it holds for any workload with few such hits, while the
tail, lead and hit-count gates save in proportion to the cycles without a
hit.

Every enable except one is a register output or a short decode of registers.
The exception is the entry-live enable of the tracked list, which adds an OR
to ``write`` of the entry, a path that ends today at the entry's clock gate
with 1.09 ns of slack at the slow corner (pad 3, release-4 sign-off of
eco-1). The gated registers take their clock through a gate, so the tree must
balance them with their neighbours as it does for the existing gates, and the
gate driving the 48 tail registers of a pad needs a buffer or a stronger
cell.

Verification needed: every testbench run on the RTL with the clock gate
checker bound in (``tests/clock_gate_check.sh``), the markers, turns, swap,
permit and drain runs above all because they drive the rare enables, the
four-state reset and scan flush checks (each gate takes the test enable),
lint, and the full sign-off, whose equivalence step proves a clock gate as an
enable.

Run
---

The estimate ran with one thread, in 68 s (67 s for the base), on the base's
``4_cts.odb`` and the activity of the release-4 sign-off of eco-1::

  ODB=<base results>/4_cts.odb ACTIVITY=<sign-off run>/activity/activity.tcl \
    OVERRIDE=trials/idle_register_gating/override.tcl OUT=build/trials/idle_register_gating \
    openroad -no_init -threads 1 -exit scripts/power_estimate.tcl

The base figures come from the same command without ``OVERRIDE``. The shares
come from ``sh scripts/enable_duty.sh <sign-off run>``, and the table of idle
registers from ``python3 scripts/power_measures.py registers`` with the run
folder, the eco-1 netlist and the typical Liberty files.
