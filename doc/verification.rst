Verification
============

The self-checking testbench (``tb/loss_processor_tb.sv``) drives the block
at its ports only and compares every output with the reference model
(``tb/reference_model.sv``), which defines every residual, hit, tag, record,
frame and permit decision from the specification. Release 1.3 added
``PERMIT_PAD_MASK`` to the testbench and the model, with a twelfth run,
``+test=mask``, and from release 2.0 that testbench is the base's. The twelve
runs take about 4 s of simulation together.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - one hit per slot on every pad with N = 1, so that sets swap and drain
       under load; every frame against the model; ``queue_overflows``,
       ``permit_latency_cycles`` and ``hits_per_slot``
   * - ``+test=resolver``
     - hits 2, 3 and 4 samples apart, a smaller hit two samples after a
       larger one, flat tops, long templates, a core reset with the tracked
       lists in mid-ring, and a tap sweep that sets and clears every tap bit
       of every pad and meets each tap age with a probe that one count of
       tail decides
   * - ``+test=turns``
     - gap hits at the last and first slots of a turn with the largest
       offset, one-turn and 256-turn limits crossed exactly, 516 short turns,
       three hits in turn 0 so that a window sum that restarts after the
       first turn of its window misses the crossing of window 1
   * - ``+test=swap``
     - hits in slots 0, 1, 2,046 and 2,047 of every pad across swaps
   * - ``+test=reset_core``
     - core reset in mid-drain and mid-acquisition, in every core cycle of a
       read and a write, hits before the first marker
   * - ``+test=reset_reg``
     - register-port reset in every cycle of a transfer, both resets
       together, writes cut off on both sides of the core's edge, the
       register map
   * - ``+test=readout``
     - random, single-cycle and burst ``readout_ready`` patterns, overruns
   * - ``+test=baseline``
     - baseline steps under the sustained load, DAC code, ``BASELINE`` and
       classes
   * - ``+test=permit``
     - re-arm in an exceedance cycle, four pads in one cycle, injection
       limits
   * - ``+test=markers``
     - an early marker after slot 999 under load, a wrap without a marker, a
       marker during the memory clear, ``SAMPLE_OFFSET`` locked once the
       counter runs, and turns of three and two samples that hold lane 0 and
       forward from stage W
   * - ``+test=drain``
     - the header delay after a last-slot hit in each bank
   * - ``+test=mask`` (release 1.3)
     - ``PERMIT_PAD_MASK`` reset value, read-back with the upper bits reading 0,
       and no write through the neighbouring addresses; each pad masked alone
       with more gap and injection hits than the turn limits, while the other
       pads trip both outputs at their last hit and the masked pad's
       ``HIT_COUNT`` and frame records still count its hits; all four masked
       under a load that would trip; a write placed on a turn boundary, where
       hits are masked by the edge at which they arrive and not by their turn;
       a write inside a 256-turn window, with hits on both sides of the first
       masked edge, after which the window limits set from the model's sums are
       crossed by exactly the planned hit; latency of every trip exactly 11
       edges; the mask cleared by core reset

In ``signoff-2`` the runs reached 99.1% of the RTL's lines and 96.7% of its
branches, passed on the synthesized and final netlists from three random
starts and from all ones, and caught 27 of 30 mutants over all modules and
18 of 20 in control logic. With the tap sweep and the short turns added, the
coverage stayed at 99.1% and 96.7% and the mutant score rose to 28 of 30.
The bench of this change, with the turn 0 hits added, reached the same
99.1% of lines and 96.7% of branches and caught the same 28 of 30 and 18 of
20 mutants. Its eleven runs took 3.5 s of simulation, as they did before the
change.

Release 2.0
-----------

The RTL of release 2.0 adds 30 clock gates, the operand registers of the tail
multipliers and the single threshold comparison (*Release 2.0* in the
specification). The testbench is unchanged. Three benches of their own cover
what its runs do not reach.

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
     - where it runs
   * - ``tests/threshold_tb.sv``, three seeds
     - ``HIT_THRESHOLD`` of every pad written about 94 times a run under the
       sustained load, from 0xFFF to a working value and back, at every phase
       of a slot and with the first decision under the new value 0, 1 or 2
       samples after a peak; every output against the reference model,
       which applies a write from the decision made with sample *W* − 3
     - extra bench of the sign-off configuration (coverage and mutants), and
       ``tests/threshold_check.sh`` on the RTL and on the final netlist in
       ``make checks``
   * - ``tests/threshold_write_tb.sv``
     - one pad channel with piled-up pulses and a new threshold every 1 to 7
       edges (about 5,000 writes a seed), every output against the model,
       and the operand equal to the early residual in every peak cycle
     - ``tests/threshold_write_check.sh`` in ``make ci``
   * - ``tests/permit_window_tb.sv``
     - a 256-turn gap sum carried past bit 14 with the whole turn in the gap,
       which the testbench's runs never reach
     - extra bench of the sign-off configuration

The planted fault ``threshold_stale`` compares the residual with the
threshold again in the peak decision, an edge after the comparison that
loaded the operand, which is the hazard of design review B2. All six runs of
``tests/threshold_check.sh`` fail on it, while the testbench's twelve runs
pass. The threshold bench also fails when its model applies a write one
sample earlier or later, so it resolves the edge.

In signoff-13 the testbench's runs reached 98.9% of the RTL's lines and 95.6%
of its branches, passed on the synthesized and final netlists from three
random starts and from all ones, and caught 28 of 30 mutants over all modules
and 17 of 20 in control logic, 16 of them by the testbench alone. The clock
gate checker watches all 182 gates and passes on every run. The four-state
reset check passes on the RTL and, since the chains end on reset registers,
on the final netlist (``scan_out[4]`` included), and the scan flush passes
through all eight chains in 1,532 shift cycles.

Hit queue overflow
~~~~~~~~~~~~~~~~~~

No run of the testbench fills a hit queue, so ``QUEUE_OVERFLOWS``, its
counter and the counter's clock gate have a bench of their own from release
2.1, ``tests/queue_overflow_tb.sv``. It drives the block at its ports for four
loaded turns with N = 1. Pad *k* has one hit in every slot whose slot[1:0] is
*k* or more, and the sample offsets are 0, 5, 11 and 15. In turns 0, 1 and 2
the merger's grant (``issue`` of ``u_hit_merger``, which gates the pop of every
pad) is forced low for 300 cycles from slot 700, so that every queue fills
while hits keep arriving. The bench follows the fill level of each queue at its
push and pop ports and takes a push that finds eight entries as lost, also
when an entry is popped at the same edge. Before the second hold, 0xFF9A
(101 below the top) is forced into the counter for one cycle without a lost
hit, so that the second hold takes the count to 0xFFFF and the third finds it
there.

.. list-table::
   :header-rows: 1

   * - checked
     - against
   * - ``overflow`` of each hit queue, every edge
     - high at exactly the pushes that the bench takes as lost
   * - ``queue_overflows``, every edge
     - the lost hits of each edge added once, stopping at 0xFFFF
   * - ``QUEUE_OVERFLOWS`` through the register port
     - the count held before the access edge, after each hold and once while
       the second hold climbs to the top
   * - enable and gated clock of ``u_overflow_clock_gate``
     - enable high, and one gated clock pulse, at exactly the edges with a
       lost hit
   * - every record of the five frames
     - the reference model's record less the hits lost in its slot and class,
       and the frame's total equal to the hits pushed less the hits lost

The figures of the run are below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - hits lost in each hold
     - 229
   * - hits lost on pads 0 to 3
     - 297, 210, 129 and 51, of 8,192, 6,143, 4,094 and 2,047 pushed
   * - edges with a lost hit
     - 300, of which 210 lose hits of two pads or more
   * - hits lost at an edge that pops their queue
     - 6
   * - gated clock pulses of the counter
     - 300
   * - ``QUEUE_OVERFLOWS`` after the first hold
     - 0x00E5 (229)
   * - ``QUEUE_OVERFLOWS`` after the deposit, during and after the second
       hold, after the third
     - 0xFF9A, 0xFFC1, 0xFFFF and 0xFFFF
   * - hits read out in frames 0 to 2
     - 4,891 each, of 5,120 pushed

``tests/queue_overflow_check.sh`` builds the bench in Verilator with the kit's
cell and SRAM models and runs it on the RTL in ``make ci``, in about 17 s at
two threads, 0.8 s of it in the run. The bench forces signals inside the
design, which the sign-off testbench's rules do not allow, so it is not an
extra bench of the sign-off configuration. It does not build in Icarus,
because the reference model uses unpacked structures. Two planted faults must
fail it. With ``overflow_count_dropped.patch`` the counter adds nothing, and
the bench fails at the first lost hit. With
``overflow_gate_enable_inverted.patch`` the gate's enable is inverted, and the
bench fails at the first edge after reset.

Drain rate
----------

The drain must give one record a cycle (*Sets, frames and drain* in the
specification), which no run of the testbench measures, so the drain-rate
bench (``tests/drain_rate_tb.sv``) holds ``readout_ready`` high and drives the
block at its ports for three frames of one turn each (N = 1) after a core
reset. Every frame must be 2,049 words transferred at 2,049 successive edges,
with the header mark, the frame number in sequence, one turn and no overrun in
its header and every record equal to the reference model's. After the run the
stream must be idle and ``QUEUE_OVERFLOWS``, ``OVERRUN_COUNT`` and
``MARKER_ERRORS`` must read 0.

.. list-table::
   :header-rows: 1

   * - run
     - load
     - header from
   * - ``+case=quiet``
     - no hits, every ``SAMPLE_OFFSET`` 0
     - *e*\ :sub:`n` + 15
   * - ``+case=quiet_offset``
     - no hits, offsets 0, 15, 6 and 0
     - *e*\ :sub:`n` + 30
   * - ``+case=paired +seed=2``
     - at every bunch crossing an impulse of 150 to 600 codes on every pad
       and one of a third of it two samples later, T[0] = T[1] = 512,
       8,078 to 8,086 hits a frame
     - *e*\ :sub:`n` + 17
   * - ``+case=random +seed=3``
     - random dense hits on every pad, offsets up to 14, about 5,520 hits a
       frame
     - *e*\ :sub:`n` + 31 to + 32
   * - ``+case=dense``
     - a peak every second sample on every pad, offsets 0, 1, 0 and 1, so
       that every slot gets two updates on successive edges, 12,288 hits a
       frame
     - *e*\ :sub:`n` + 19
   * - ``+case=deep``
     - the ``dense`` load with every hit in class 3 (the three class
       thresholds at 0) and 11 turns a frame, so that every record holds 66
       hits and 66 class 3 hits, for one frame
     - *e*\ :sub:`n` + 19

A pad cannot give two hits in every slot, because two adjacent samples are
never both peaks, so ``dense`` is the densest load that the pads can make. On
the RTL before the drain was mended each of the first five runs fails. Without hits each frame
took 2,050 cycles, with an idle cycle after the header, the random load held
drain reads behind lane writes of the acquiring set for frames of 2,167 to
2,194 cycles, and the densest load held the drain until the next swap found
the set not drained. The two halves of that change fail it apart:
``tests/faults/drain_header_early.patch`` fails ``+case=quiet`` and
``tests/faults/drain_waits_on_lane_write.patch`` fails ``+case=dense``, and
both are planted faults of the sign-off configuration.

The ``deep`` run fills bit 6 of the class 3 count, bit 58 of the record, in
every slot, and catches the mutant that holds that bit of a lane's write data
at 0. Its one frame is filled in set A, so the same fault on set B's write
data is not caught, and the bits of each count above bit 6 are never set.

The bench is an extra bench of the sign-off configuration, so it counts for
coverage and mutants but not at a release, and the six runs take about 4 s
there. ``tests/drain_rate_check.sh`` builds the same runs in Verilator with
the kit's cell and SRAM models and runs them in ``make ci``, in about 26 s at
three or four threads, and it is the command that the two faults run.

Clock gate activity
-------------------

Several clock gates load registers whose extra loads reach no port, so a
wrong enable changes only the power. The activity bench
(``tests/gate_activity_tb.sv``) checks them at the gated clocks. Its monitors
(``tests/gate_activity_monitor.sv``) are bound into the kit's clock gate cell
and into the SRAM macro, which the RTL and the flat netlist of the mutant runs
both contain, and count their edges. The bench drives piled-up pulses on all
four pads, most of them 2 to 8 samples apart and some 25 to 60, with the turn
counter running. It takes every peak from the reference model and expects
at every ``core_clk`` edge:

- the amplitude gate of a tracked-list entry to open only at the edge that
  writes the entry, which is e\ :sub:`p` + 6 for a peak at sample *p*, the
  edge of ``hit_valid``,
- the entries of each pad to be written in ring order, from entry 0 after
  every core reset, as the tracked list is specified (*Pile-up resolver and
  peak finder* in the specification),
- the tail gate of an entry to open from its write through the 13 edges
  after it (T[4] to T[15] in 12 edges, the zero tap at expiry and the zero
  product once more), and to start again at a rewrite,
- the read data gate of each lane's memory to open exactly at the edge after
  each read of its macro,
- no gate to open while its enable is low, since ``scan_enable`` and
  ``test_mode`` are held low.

A core reset is applied while every pad's pointer is at entry 1 with an entry
live, and after the run ``HIT_COUNT`` of each pad must equal the model's
count. The first write of each pad after each of the two core resets is
also checked on its own, from the amplitude clocks alone, and must go to
entry 0. The bench fails if it does not see these 8 first writes, if it does
not find all 24 of these gates and the 8 macros, if an entry is never
written, or if no entry is rewritten while live or expires. In the flat
netlist the simulator shortens the names of the tail gates, so the bench pairs
each pad's two tail gates with its entries at the first edge that tells them
apart. A run takes about 26,800 cycles and 0.5 s,
with about 7,000 entry writes, 2,500 of them to a live entry, and about
9,000 reads.

The bench passes on the RTL and on the RTL as the mutant run reads it, from a
start of zeros and of all ones. It fails when the write edge or the end of the
tail window is moved by one edge in its expectation, and on each of these
changes made by hand in a copy of the RTL: the live flag of the last cycle
stuck at 1, the ring pointer without reset, the ring pointer reset to entry 1,
the entries selected in reverse order, the read flag of a lane set by writes
too, and the test enable of a read data gate stuck at 1. The three changes to
the ring make it report entry 1 as the first entry written, after the
power-on reset or, with the pointer without reset, after the reset in
mid-ring. It is an extra bench of the sign-off configuration with seeds 1 and
2, so it counts for coverage and mutants but not at a release.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic from the text of each expression, so the unchanged RTL gives the same
draw in every run. Of the 52 tried, mutants 7 and 95 were proved equivalent
and replaced, so 50 count. The table is the draw on the RTL of the mended
drain (commit f57f1d3, whose RTL no later commit changes), in a mutant run of
the sign-off command alone. The testbench alone catches 27 of 30 and 16 of 20,
which is what binds at a release. With the extra benches the mutant run caught
29 of 30 and 20 of 20. In the coverage run at commit 3f988ab the benches
reached 99.1% of the RTL's lines and 96.0% of its branches, and the testbench
alone 98.9% and 95.6%. The table gives the first run to
fail, in the order of the mutant run (the testbench's runs first, shortest
first), which follows the runs' times and so can differ between runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - file
     - change
     - caught by
   * - 0
     - ``clock_gate.sv``
     - test enable of the read data gate of lane 2, memory 0, stuck at 1
     - ``tests/gate_activity_tb.sv``
   * - 1
     - ``permit_unit.sv``
     - bit 17 of the count loaded into permit sum 5 stuck at 1
     - ``+test=permit``
   * - 2
     - ``register_file.sv``
     - bit 10 of a register group's read value stuck at 1
     - ``+test=baseline``
   * - 3
     - ``pileup_resolver.sv``
     - bit 11 of the hit amplitude of pad 2 inverted
     - ``+test=baseline``
   * - 4
     - ``tag_stage.sv``
     - turn enable of tag stage 2 stuck at 0
     - ``+test=baseline``
   * - 5
     - ``hit_merger.sv``
     - slot bit 8 of tag stage 0 inverted in the equality that finds the
       slowest stage
     - survives
   * - 6
     - ``frame_drain.sv``
     - bit 2 of the maintenance address of lane 2 stuck at 0
     - ``+test=baseline``
   * - 7
     - ``tail_multiplier.sv``
     - T[3] product of pad 1 without reset
     - proved equivalent
   * - 8
     - ``hit_queue.sv``
     - turn bit 0 of the head of queue 0 inverted
     - ``+test=baseline``
   * - 9
     - ``tracked_list.sv``
     - bit 6 of T[4] inverted where the entries of pad 0 load it
     - ``+test=baseline``
   * - 10
     - ``bank_sram.sv``
     - ``test_mode`` inverted in the memory enable of bank b0
     - ``+test=baseline``
   * - 11
     - ``histogram_engine.sv``
     - queue head term of a set's busy flag inverted
     - ``+test=baseline``
   * - 12
     - ``bank_lane.sv``
     - bit 58 of the write data of lane 2 stuck at 0
     - ``tests/drain_rate_tb.sv`` (``+case=deep``)
   * - 13
     - ``baseline_restorer.sv``
     - bit 1 of the lower step limit (−63) of pad 0 inverted
     - ``+test=baseline``
   * - 14
     - ``reset_sync.sv``
     - second stage of the ``reg_clk`` reset synchronizer stuck at 1
     - ``+test=baseline``
   * - 15
     - ``config_register.sv``
     - bit 0 of T[3] of pad 2 stuck at 0
     - ``+test=resolver``
   * - 16
     - ``readout_stage.sv``
     - set term of the spare word's valid flag stuck at 1
     - ``+test=readout``
   * - 17
     - ``register_port.sv``
     - captured request without reset
     - ``+test=reset_reg``
   * - 18
     - ``set_control.sv``
     - overrun flag of the drained frame inverted
     - ``+test=baseline``
   * - 19
     - ``shaping_filter.sv``
     - bit 10 of the corrected sample of pad 0 stuck at 1 in the pair sum
     - ``+test=baseline``
   * - 20
     - ``sync_cell.sv``
     - output of the register port's core reset synchronizer stuck at 0
     - ``+test=baseline``
   * - 21
     - ``pad_channel.sv``
     - bit 1 of the DAC code of pad 3 stuck at 0
     - ``+test=baseline``
   * - 22
     - ``slot_tagger.sv``
     - ``counter_valid`` stuck at 0 in the next turn number
     - ``+test=swap``
   * - 23
     - ``loss_processor.sv``
     - ``test_mode`` inverted in the test enable of the clock gates
     - ``+test=baseline``
   * - 24
     - ``register_file.sv``
     - pending access flag stuck at 1
     - ``+test=baseline``
   * - 25
     - ``register_file.sv``
     - strobe term of a group write inverted
     - ``+test=baseline``
   * - 26
     - ``hit_merger.sv``
     - order of two queue heads stuck at 0
     - ``+test=baseline``
   * - 27
     - ``hit_merger.sv``
     - frontier turn bit 3 stuck at 1 in the test that a head has been passed
     - ``+test=swap``
   * - 28
     - ``tracked_list.sv``
     - bit 1 of T[6] stuck at 0 in the tap select of the entries of pad 1
     - ``+test=resolver``
   * - 29
     - ``pileup_resolver.sv``
     - sign bit of the residual of pad 0 stuck at 1
     - ``+test=baseline``
   * - 30
     - ``hit_merger.sv``
     - bit 11 of the class counts of an update stuck at 1
     - ``+test=baseline``
   * - 90
     - ``permit_unit.sv``
     - valid flag of tag stage 2 inverted in the test that the open turn has
       passed
     - ``+test=workload``
   * - 91
     - ``pileup_resolver.sv``
     - no-hit and rise term of the peak decision of pad 2 stuck at 1
     - ``+test=baseline``
   * - 92
     - ``tracked_list.sv``
     - ring pointer of pad 0 without reset
     - ``tests/gate_activity_tb.sv``
   * - 93
     - ``bank_lane.sv``
     - write term of the read flag of lane 2 stuck at 1
     - ``tests/gate_activity_tb.sv``
   * - 94
     - ``bank_lane.sv``
     - set of stage W of lane 0 stuck at 0
     - ``+test=baseline``
   * - 95
     - ``pileup_resolver.sv``
     - threshold term of the operand load of pad 1 stuck at 1
     - proved equivalent
   * - 96
     - ``register_port.sv``
     - ``reg_ack`` term of the acknowledge rise inverted
     - ``+test=baseline``
   * - 97
     - ``readout_stage.sv``
     - load of the spare word inverted
     - ``+test=readout``
   * - 98
     - ``tracked_list.sv``
     - live flag of the last cycle of pad 0, entry 0, stuck at 1
     - ``tests/gate_activity_tb.sv``
   * - 99
     - ``permit_unit.sv``
     - bit 14 of a 256-turn sum stuck at 0
     - ``tests/permit_window_tb.sv``
   * - 100
     - ``pileup_resolver.sv``
     - threshold comparison of pad 0 stuck at 1
     - ``+test=baseline``
   * - 101
     - ``bank_lane.sv``
     - hold term of the request hold of lane 1 inverted
     - ``+test=baseline``
   * - 102
     - ``histogram_engine.sv``
     - update hold inverted
     - ``+test=baseline``
   * - 103
     - ``permit_unit.sv``
     - OR of the injection sums over their limits stuck at 0
     - ``+test=permit``
   * - 104
     - ``permit_unit.sv``
     - gap trip term of ``beam_permit`` inverted
     - ``+test=permit``
   * - 105
     - ``bank_lane.sv``
     - enable of memory 1 of lane 3 stuck at 0
     - ``+test=baseline``
   * - 106
     - ``tag_stage.sv``
     - bit 1 of the phase after phase 2 inverted in tag stage 1
     - ``+test=baseline``
   * - 107
     - ``set_control.sv``
     - started set stuck at 1 in the swap test
     - ``+test=baseline``
   * - 108
     - ``slot_tagger.sv``
     - bit 1 of the phase increment stuck at 0
     - ``+test=workload``
   * - 109
     - ``hit_merger.sv``
     - slot equality of two queue heads stuck at 1
     - ``+test=swap``
   * - 110
     - ``tag_stage.sv``
     - last-slot test of the next turn of tag stage 1 stuck at 0
     - ``+test=markers``

Mutant 5 survives because no input can reach it. The inverted bit makes two
tag stage positions equal when they are in the same turn and their slots
differ in bit 8 alone, that is 256 slots apart. Every tag stage holds the
counter state of a sample at most 15 samples behind the global counter, since
``SAMPLE_OFFSET`` has four bits and is locked while the counter runs. Two
positions in the same turn are therefore at most 5 slots apart, also with
turns of two or three samples, where the 9-bit turn number needs 512 turns to
come back. The prover would need this bound on the delayed counters as an
invariant and does not find it in its time.

Mutants 0, 92, 93 and 98 survived the testbench because their extra or
missing loads reach no port. The read data register of a lane reloads the
unchanged macro output, the ring pointer without reset only rotates the
entries, and an entry that is not live holds a zero tap and a zero tail
product. The activity bench catches each of them at the gate that it changes,
mutant 92 as entry 1 written first after the reset in mid-ring.

A template tap bit stuck at 0 in one list entry's select, which survived an
earlier draw, is now caught by the tap sweep of ``+test=resolver`` on either
entry. Each bit of each pad's taps, the lead tap included, was also stuck at 0,
stuck at 1 and inverted by hand at the pad's input, and the sweep caught all
1,920 of these mutants.

A clock gate's test enable stuck at 1 lets its gated clock run in every
cycle. In the bench of this change it was applied to each of the 152 clock
gates in turn, one gate at a time, at the ``SCE`` pin of the gate cell. The
testbench catches it at 128 gates. The first run to fail is
``+test=workload`` at 63 of them, ``+test=resolver`` at 60, ``+test=readout``
and ``+test=markers`` at two each and ``+test=reset_core`` at one. At the 24
gates below the extra loads reach no output, and driving
``scan_enable`` or ``test_mode`` raises the test enable of the good design as
well, so no run at the ports can catch them.

The clock gate checker (``tb/clock_gate_checker.sv``) catches all 152. It is
bound into every ``clock_gate`` instance and keeps a copy of the gate's latch
that takes the gate's enable and the block's ``scan_enable`` and
``test_mode`` ports in place of the test enable pin. A rising edge of the
gated clock while that copy is low is an error. ``tests/clock_gate_check.sh``
builds the testbench with the checker and the kit's cell and SRAM models in
Verilator, and runs every run of the testbench on the RTL. It passes on the
design as it stands, and with the mutant at any one of the 152 gates it fails at the
first ``core_clk`` edge of ``+test=workload``, naming that gate. One
representative of each of the five classes is kept as a planted fault under
``tests/faults``, which this check must catch.

The checker is not part of the sign-off testbench, whose rules allow no
``bind`` and no hierarchical reference into the design, so the gate-level
simulations run without it. It applies to the RTL only, since the netlists
hold the 152 gate cells flat in the top module. With the bench of this
change the check took 29 s at two threads, 8 s of it in the eleven runs.
The activity bench makes the same test at the gate cell, so it also runs in
the mutant check, and each of the five planted faults below fails it at the
first edge after its reset.

.. list-table::
   :header-rows: 1

   * - gated registers
     - gates
     - why the ports do not show the extra loads
     - caught by
   * - read data of a lane
     - 8
     - the macro output changes only at a read, which loads the register anyway
     - checker, planted fault ``read_gate_test_enable_stuck.patch``
   * - stages D and A of a lane
     - 8
     - read only while their valid bit is set, and loaded on the edge that sets it
     - checker, planted fault ``stage_d_gate_test_enable_stuck.patch``
   * - stage W of lanes 1 to 3
     - 3
     - the sum is used without a new load only when updates of one slot come two
       cycles apart, which needs turns of two samples and so slot 0 (lane 0)
     - checker, planted fault ``stage_w_gate_test_enable_stuck.patch``
   * - hit amplitude of a pad
     - 4
     - read only in the cycle after a hit
     - checker, planted fault ``amplitude_gate_test_enable_stuck.patch``
   * - register file address decode
     - 1
     - its inputs are held stable through a request
     - checker, planted fault ``decode_gate_test_enable_stuck.patch``

Own checks
----------

The sign-off command does not trace scan chains, simulate four-state reset,
watch gated clocks or measure the clock targets, so the project's own scripts
do. Each fails on a bad input under ``tests/cases``
(``tests/own_checks_bad_input.sh``, and ``tests/view_checks_bad_input.sh``
for the model checks), apart from the clock gate check, which must catch the
planted faults of its table instead. Every runner takes its run, expect and
bench build helpers from ``tests/runner.sh``, and the scan flush and the
threshold benches share the clock gate model of ``tests/clock_gate_cell.sv``.
Each runner refused the same bad inputs before and after that sharing, on
the release 2.0 build (route-15) at 4 threads. The own checks run on the
compact derivative's final layout as on the base's
(``make VARIANT=compact checks check_views``).

.. list-table::
   :header-rows: 1

   * - script
     - measures
   * - ``scripts/check_clock_tree.tcl``
     - insertion delay and skew over every register and SRAM clock pin at
       the slow corner, derated, from the extracted parasitics
   * - ``scripts/check_clock_slew.tcl``
     - transition at every pin of the clock tree, every corner and mode
   * - ``scripts/check_trunk_rule.tcl``
     - every clock net above the leaf buffers on Metal4 and Metal5 at double
       width, with Metal1 to Metal3 only within 1.0 um of a pin, and every
       Metal4 and Metal5 trunk shape, patches included, at least 0.42 um from
       any shape of another net, supply or macro
   * - ``scripts/check_spares.tcl``
     - the count of each spare kind, every unused spare tied low with its
       output unloaded (the clock pin of a spare flip-flop included), no tie
       cell over eight pins, a used spare flip-flop clocked from a leaf of the
       tree and never from a spare cell, every island within 400 um of a free
       load on an ungated ``core_clk`` leaf, and the farthest standard cell
       from an unused spare flip-flop and gate, with utilization
       (``tests/spare_check_bad_input.sh``)
   * - ``scripts/check_setup.tcl`` and ``scripts/check_clock_tree.tcl`` on
       tied clock pins
     - only the clock pins of unused spare flip-flops may be tied, and a
       design register with a tied clock fails both
       (``tests/tied_clock_bad_input.sh``)
   * - ``scripts/check_power.py``
     - the workload's total with the macro clock pins weighted by their
       enable states, from ``make power_breakdown``, at most 40 mW
       (``tests/power_breakdown_bad_input.sh``)
   * - ``tests/threshold_check.sh``
     - the threshold bench on the final netlist, with the kit's cell and SRAM
       models
   * - ``scripts/check_frozen_rtl.sh``
     - the base RTL against its hashes at the RTL freeze, in CI
       (``tests/frozen_rtl_bad_input.sh``)
   * - ``scripts/check_tm2_spacing.py``
     - the TopMetal2 spacing rule TM2.bR, and that the block draws nothing on
       TopMetal2
   * - ``scripts/scan_flush.sh``
     - a pattern shifted through all eight chains of the netlist
   * - ``scripts/four_state_reset.sh``
     - no control output unknown after reset, in Icarus from an all-X start,
       on the RTL and on the final netlist. The netlist run failed in
       releases 1.2 and 1.3 on ``scan_out[4]``, whose chain ended on a held
       register without reset. From release 2.0 every chain ends on a
       register with an asynchronous reset, and ``make checks`` runs both
   * - ``scripts/report_derate.tcl``
     - the end-of-life derate in force, sourced by the clock tree check
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-outs, pin sides, macro orientation and columns,
       chains and routing layers, in CI after global placement
   * - ``tests/clock_gate_check.sh``
     - no gated clock edge while the gate's enable and the block's
       ``scan_enable`` and ``test_mode`` are low, over every run of the
       testbench on the RTL
   * - ``scripts/check_liberty.tcl``
     - every arc of each corner's Liberty model against the routed block
       timed the same way, with the delay of each port's driving cell into
       its pin net taken out (a fast model that still holds the clock pins'
       driver fails on every insertion delay)
   * - ``scripts/compare_model.tcl``
     - each corner's Liberty model as one cell in a wrapper against the
       routed block flat in the same wrapper, port by port, the ports'
       driving cells driving both with the grade's derates and the model's
       cell taking none again

   * - ``scripts/scan_chain_report.tcl``
     - each chain traced from ``scan_in`` to ``scan_out`` on the final
       database, and the scan-enable and test-enable trees counted there; it
       writes the report that scan flush reads
       (``tests/scan_chain_report_bad_input.sh``, in CI on the global
       placement)
   * - ``scripts/em_window.sh``
     - the workload's sustained window and its current factor, from a
       netlist run of the testbench whose whole-run power must match the
       sign-off run's within 1% (``tests/em_window_bad_input.sh``: a failed
       bench, no readout, a reset in the window, uneven markers, a turn off
       the window's power, unparsed or missing counts, a net without
       activity, another run's power)
   * - ``scripts/em_grid.py``
     - every element class of the supply grid against the kit's derated
       current densities (``tests/em_grid_bad_input.sh``: a narrowed rail
       and stripe, a single-cut stack, a missing current file, an unparsed
       line, a class with no data, a resistor off the layout; on the layout,
       every rail narrowed to 0.10 um)
   * - ``scripts/em_nets.py``
     - every wire piece and via of every net on its average current each way
       (``tests/em_nets_bad_input.sh``: a narrowed wire, a single cut where two
       are needed, a cut-short dump, missing activity, a class with no data;
       on the layout, every rate five times over)
   * - ``scripts/report_headroom.tcl``, ``scripts/report_pad_channels.tcl``
     - timer reports of route-15, which refuse a class or pad that matches
       nothing, a wrong derivation and missing inputs
       (``tests/timer_reports_bad_input.sh``, its layout-free cases in CI)
   * - ``scripts/report_decaps.py``
     - decap, fill and free row area by region, which refuses a row outside
       every region and an unknown spacer (``tests/decap_report_bad_input.sh``,
       in CI)
   * - ``scripts/check_readme.py``
     - every link, image, title in italics, ``make`` target and repository
       path that the README names exists, and the README has at most 150
       lines (``tests/readme_check_bad_input.sh``: a broken link, a missing
       image, an unknown title, an unknown target in a code span and in a
       code block, a missing path, a long README, a makefile that cannot be
       read, no ``make``; both in CI)

The three electromigration runners need no layout for their hand-written
cases, which CI runs; ``make em`` also runs each on the layout it judges.
The electromigration and timer reports name each file they read relative to
the repository, as ``build/...`` when it lies behind the build folder's link,
and in full otherwise (``scripts/em_limits.py`` and
``scripts/shown_path.tcl``). The electromigration runners and the timer
runner check each of the three forms in CI.

Power analysis
--------------

On the testbench's workload (``+test=workload``, the whole run) release 2.3
draws 36.19 mW at the typical corner (signoff-20 on route-18), an estimate
since the SRAM model is typical only. Release 2.0 drew 35.97 mW (signoff-13). The timer weighs a macro's ``A_MEN``, ``A_WEN`` and
``A_REN`` as independent, which books the macros' clock pins low, so
``make power_breakdown`` also gives the total with the clock pins weighted by
the joint states that the workload holds (37.61 mW), and ``make checks``
holds that total to 40 mW. The read enable of the macros is left as it is,
because qualifying it would lower the sign-off figure by 8.5 mW for a real
saving of 0.29 mW. The run record *Workload power of release 2.0* gives each
measure's saving against the plan. The compact derivative draws 35.45 mW on
the same workload, 36.87 mW with the macros' enable states (signoff-21 and
its power breakdown), and its clock tree takes 8.13 mW, against 8.82 mW in
the base (route-18). The group table below is of releases 1.3 and 2.0.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3 (mW)
     - release 2.0 (mW)
   * - clock tree
     - 16.09
     - 8.58
   * - register clock pins
     - 10.85
     - 7.82
   * - clock gates
     - 0.46
     - 0.59
   * - spare cells
     - 3.43
     - 0.00
   * - eight SRAM macros
     - 10.49
     - 10.49
   * - registers without their clock part
     - 3.25
     - 3.26
   * - combinational logic
     - 6.05
     - 5.16
   * - fill, decap, tap and antenna cells
     - 0.07
     - 0.07
   * - total (sign-off figure)
     - 50.68
     - 35.97
   * - total with the macros' enable states
     - 52.10
     - 37.39

The power figures of sign-off are broken down and the next base's measures
are judged by scripts of their own, which measure and check nothing that
sign-off judges. Each refuses a bad input under ``tests/cases`` by its own
runner, since a line it cannot read or an instance it cannot place would
otherwise read as a zero. They need a routed build and a sign-off run, so
they run outside CI.

.. list-table::
   :header-rows: 1

   * - script
     - does
     - bad inputs
   * - ``scripts/power_groups.tcl``, ``scripts/power_breakdown.py``
     - power of a sign-off run by group and unit, clock wire by layer,
       clock gating, groups adding up to the run's total
     - ``tests/power_breakdown_bad_input.sh`` (ten cases)
   * - ``scripts/spare_islands.tcl``, ``scripts/spare_tree_cost.tcl``
     - spare islands against the logic, the tree that reaches only spares,
       skew and clock slew with and without them
     - ``tests/spare_islands_bad_input.sh`` (seven cases)
   * - ``scripts/power_estimate.tcl``
     - power of a database at the tree stage or later, on the workload's
       activity, for trials and what-ifs
     - ``tests/power_estimate_bad_input.sh`` (missing database, missing
       SPEF, unparsed line, bad duty)
   * - ``scripts/clock_topology.py``
     - the clock tree by level, role and cell size with its power
     - ``tests/clock_topology_bad_input.sh``
   * - ``trials/*/override.tcl`` with ``scripts/power_override.tcl``
     - activity what-ifs on the base's tree stage
     - ``tests/power_whatif_bad_input.sh`` (misspelt pin, misspelt register)

All six runners passed on the empty-folder build of release 1.3 (signoff-10
on eco-2, and route-12's tree stage for the estimate and the what-ifs), each
bad input failing for its stated reason.

Reports and analyses
--------------------

Beside ``make ci``, ``make signoff`` and the checks, the Makefile has targets
that report on one stage or run an analysis.

.. list-table::
   :header-rows: 1

   * - command
     - gives
   * - ``make place``
     - placement with its timing, unit areas, region densities and picture,
       and the floorplan check
   * - ``make cts``
     - the clock tree, with its latency by group and the DAC and ADC slack at
       the tree stage (``4_cts_tree.rpt``)
   * - ``make paths``
     - the twenty worst setup and hold paths by mode and corner
   * - ``make headroom``
     - worst setup slack and shortest period of each path class, hold at the
       fast corner
   * - ``make pad_channels``
     - pad-channel cells and input driver delays of the final layout
   * - ``make decaps``
     - decap, fill and free row area by region of the floorplan
   * - ``make em``
     - electromigration of the supply grid and of every net, on a sign-off
       run's drop run (also in ``make checks``)
   * - ``make power_sources``
     - the feed points, written into ``signoff/power_sources.toml`` (the
       derivative's into ``signoff/power_sources_compact.toml``)
   * - ``make power_breakdown``
     - power of a sign-off run by group, with the corrected total
       (``scripts/power_groups.tcl``, ``scripts/power_breakdown.py``,
       ``scripts/memory_state_probe.sv``)
   * - ``make spare_islands``
     - spare islands against the logic, and the tree that reaches only spares
       (``scripts/spare_islands.tcl``, ``scripts/spare_tree_cost.tcl``)
   * - ``make trial-NAME``
     - a trial to the clock tree or to routing, configured in ``trials/NAME/``
       and run by ``scripts/run_trial.sh``
   * - ``make whatif-NAME``
     - an activity what-if on the base's tree stage
       (``trials/NAME/override.tcl``)
   * - ``make trial_change``, ``make trial_change_signoff``
     - a change in metal that clocks two spare flip-flops, in a variant of
       its own (``trials/spare_clock/``), and its sign-off
