Loss processor specification
============================

The loss processor is the digital core of a four-pad diamond beam-loss monitor.
Every core cycle it takes one 10-bit sample from each pad, restores the
baseline, shapes the pulse, finds peaks and subtracts the tails of earlier
pulses so that hits one bunch slot apart are resolved. Each hit is tagged with
its bunch slot (2,048 slots a turn) and one of four amplitude classes. Tagged
hits go two ways. The permit unit sums gap-slot and injection-slot hits over
one turn and over 256 turns and drives the beam permit and the injection
inhibit. The histogram engine counts hits per slot in two sets of four SRAM
banks, and one set is streamed out and cleared while the other acquires.

The block is one flat layout on IHP SG13G2. The core clock ``core_clk`` runs
at 120 MHz (8.333 ns), three samples a bunch slot. The register port runs on
``reg_clk`` at 25 MHz, asynchronous to the core. The ports and registers are
listed in the interface description (*Loss processor interface*), and this
document uses their names.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - function
   * - ``pad_channel``
     - 4
     - input register, baseline restorer, shaping filter, pile-up resolver
       with peak finder, DAC output register
   * - ``slot_tagger``
     - 1
     - slot and phase counter from ``turn_marker``, injection flag per slot,
       one tag stage per pad
   * - ``permit_unit``
     - 1
     - pad mask, gap and injection sums over one turn and 256 turns,
       thresholds, latched outputs
   * - ``histogram_engine``
     - 1
     - four hit queues, merger, four bank lanes, set control, drain, readout
       output stage, memory clear
   * - ``register_port``
     - 1
     - ``reg_clk`` handshake and crossing into the core
   * - ``register_file``
     - 1
     - core-side configuration and status registers
   * - ``bank_sram``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     - wrappers around the SRAM macro, the integrated clock gate, the
       two-stage synchronizer and the reset synchronizer

``TRACKED_PULSES`` (2 to 4) sets how many earlier hits each resolver tracks.
It changes the cell count only. Rates and latencies do not depend on it.

Sample timeline
---------------

Sample index *n* counts core cycles. The sample that ``adc_sample`` presents
at a rising edge of ``core_clk`` and that the input register captures at that
edge is sample *n*, and ``turn_marker`` and ``injection_flag`` captured at the
same edge belong to the same sample. After core reset every register of the
pipelines holds zero, which is the same as a run of zero samples.

Edges are named as in the interface description. *e*\ :sub:`n` is the
``core_clk`` edge that captures sample *n*, *e*\ :sub:`n` + *k* the *k*-th
edge after it, and *D* the largest ``SAMPLE_OFFSET`` of the four pads.

Pad channel
-----------

All arithmetic below is on integers. ``>>`` is an arithmetic shift right
(floor division by a power of two), and sat\ :sub:`k`\ (v) clamps v to the
range of a *k*-bit signed number.

Baseline restorer
~~~~~~~~~~~~~~~~~

The baseline accumulator ``acc`` is 16 bits unsigned, with 6 fraction bits.
The corrected sample is

   c[n] = x[n] − (acc\ :sub:`n` >> 6)

where x[n] is the 10-bit sample and acc\ :sub:`n` is the accumulator after
the learning steps of every sample up to and including sample *n* − 10. c is
11 bits signed.

Sample *m* is a learning sample when neither *m* nor *m* − 1 is a peak. Its
step is

   e[m] = r[m] − ((A\ :sub:`m+1` · T[0]) >> 10)

when *m* + 1 is a peak, and r[m] otherwise, clamped to −63..63. The step is
added to ``acc`` with saturation at 0 and 65,535. After reset ``acc`` is zero.

Samples *p* and *p* + 1 of every hit are skipped because the peak and its
first tail sample hold the pulse itself. The shaping filter spreads the first
sample of a pulse into the sample before its peak, so at one hit per slot
sample *p* + 2 also holds the rising edge of the next pulse. The lead tap T[0]
is that sample as a fraction of 1,024 of the peak, and its product with the
next hit's amplitude is taken out of the step. Learning therefore waits for
the decision on *m* + 1, which sets the delay of 10 samples. A pulse must
reach its peak within one sample of its first sample for this correction to
be complete.

The DAC code of a pad is ``acc[15:8]``. ``dac_baseline`` shows it one edge
after the accumulator changes.

Shaping filter
~~~~~~~~~~~~~~

The filter has fixed coefficients 1, 2, 1 and no divider:

   s[n] = c[n] + 2·c[n−1] + c[n−2]

s is 13 bits signed (−4,092 to 4,092).

Pile-up resolver and peak finder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pad has a template of 15 tail taps T[1] to T[15] and the lead tap T[0],
10 bits unsigned, read as a fraction of 1,024. The tail of a hit with amplitude A at age *a* is
(A · T[a]) >> 10.

A hit at *p* is decided when sample *p* + 1 is known. Two residuals are
defined for every sample:

- u[n], the residual before the decision on *n* − 1, is
  sat\ :sub:`13`\ (s[n] − the sum of the tails of the tracked hits at ages
  2 to 15). The tracked hits of sample *n* are the ``TRACKED_PULSES`` most
  recent hits at positions up to *n* − 2.
- r[n], the final residual, is u[n] − ((A\ :sub:`n−1` · T[1]) >> 10) when
  *n* − 1 is a hit, saturated to 13 bits, and u[n] otherwise.

The peak finder keeps a direction flag, which is set by a rise and cleared by
a fall of r and kept when two successive r are equal. It starts cleared.
Sample *n* − 1 is a peak when all of the following hold:

- r[n−1] is greater than the pad's ``HIT_THRESHOLD``,
- u[n] is less than r[n−1],
- the direction flag, after r[n−1], shows a rise.

Its amplitude is A = min(r[n−1], 4,095), 12 bits unsigned. Two adjacent
samples are never both peaks, because r[n] ≤ u[n] < r[n−1] after a peak.
Equal samples at the top of a pulse are ignored when the direction is judged,
so a flat top gives one peak, at its last sample.

A hit is subtracted from the next sample by the T[1] product, which also makes
a smaller second hit two samples later visible to the rise test. The products
for T[1], T[2] and T[3] are formed from the candidate amplitude before the
decision is known, and the decision only selects them. Older tracked hits use
the list's own multipliers from age 4. When a hit is found with the list
full, the oldest entry is dropped.

The list has ``TRACKED_PULSES`` entries, which the hits write in turn as a
ring (entry 0, 1 and so on, then entry 0 again). A hit writes its entry at the
edge that raises its ``hit_valid``, whether the entry it replaces is live or
expired, and the next entry is selected one edge later. Core reset clears the
entries and selects entry 0, so the first hit after every core reset is
written to entry 0. Which entry holds a hit cannot be seen at the ports,
since the entries are alike, but it decides which entry's clock gates open.

The candidate amplitude reaches the three multipliers through an operand
register, which loads only a residual that can become a peak: one over the
threshold, in a cycle that follows no peak. The residual is compared with
``HIT_THRESHOLD`` once, a cycle ahead of the decision, and that comparison
both enables the operand register and, registered, is the threshold term of
the peak decision. The operand therefore always belongs to the peak that
uses it, also when the threshold is written in between. A write at access
edge *W* applies to the peaks reported at *W* + 2 and later, as the interface
description allows. The products load on the amplitude clock, since they are
used only in the cycle after a peak.

Slot tagger
-----------

Slot and phase
~~~~~~~~~~~~~~

The slot counter counts phases 0 to 2 and slots 0 to 2,047 along the sample
timeline. A turn marker sets the sample that it comes with to slot 0, phase 0.
Otherwise the counter advances by one phase a sample, and slot 2,047 phase 2
is followed by slot 0 phase 0. Every sample at slot 0 phase 0 starts a turn,
whether a marker or the wrap put it there, and the turn number counts up by
one. The counter is invalid from core reset until the first turn marker after
the memories are cleared, and that marker starts turn 0.

A marker that comes at any sample other than the one where the counter would
wrap is misplaced. It is counted in ``MARKER_ERRORS`` and the count restarts
at it. Markers before the counter is valid are ignored.

The injection bit of a slot is the OR of ``injection_flag`` over the three
samples of the slot. A slot is a gap slot when ``GAP_FIRST`` ≤ slot ≤
``GAP_LAST``.

Tags
~~~~

A hit of pad *k* at sample *p* is tagged with the counter of sample
*q* = *p* − ``SAMPLE_OFFSET``\ [k]. The tag holds the slot, the turn number
(its low 9 bits are carried), the acquisition set of that turn, the amplitude
class, the gap bit and the injection bit of the slot. A hit whose *q* falls
before the counter became valid is not tagged, and goes nowhere but
``HIT_COUNT``.

The class is the number of thresholds ``CLASS_THRESHOLD_1`` to
``CLASS_THRESHOLD_3`` that the amplitude reaches or exceeds (0 to 3).

Tag stage position
~~~~~~~~~~~~~~~~~~

Each pad's tag stage moves along the timeline one sample a cycle, *q* behind
the sample being captured by a fixed delay. Its position is the slot and turn
of the sample that it is currently tagging, peak or not. A slot of turn *t* has
been passed by a pad when the pad's position is a later slot of turn *t* or any
slot of a later turn. A turn boundary is acted on only when every pad's tag
stage has passed it, never at the raw marker.

Permit unit
-----------

The permit unit takes every tagged hit straight from the tag stages, except
the hits of pads that ``PERMIT_PAD_MASK`` leaves out (see *Pad mask*). It keeps
four sums: gap hits of one turn, gap hits of a 256-turn window, injection hits
of one turn and injection hits of a 256-turn window. Windows are aligned to
turn numbers: window *w* holds turns 256·*w* to 256·*w* + 255. A hit counts in
the sums of its own turn and window. Adding a hit changes both of its sums in
the same cycle. The four pads' hits of one cycle are added together.

A turn closes when every pad has passed its last slot, and its one-turn sums
are then cleared. A window closes with its last turn. With *L* the last sample
of the turn, the one-turn sums, and at a window's last turn the 256-turn sums,
are cleared at *e*\ :sub:`L` + *D* + 10, so the compare registered at
*e*\ :sub:`L` + *D* + 11 is the first to use the cleared sums. Each sum is 24
bits and saturates.

A gap sum greater than its limit (``GAP_LIMIT_TURN`` or ``GAP_LIMIT_WINDOW``)
clears ``beam_permit``. An injection sum greater than its limit
(``INJ_LIMIT_TURN`` or ``INJ_LIMIT_WINDOW``) sets ``injection_inhibit``. Both
are latched until a write of 1 to ``PERMIT_ARM`` bit 0 re-arms them. The limits
are compared every cycle, so a re-arm in a cycle in which a sum is above its
limit leaves the output tripped. During core reset and until the first re-arm,
``beam_permit`` is low and ``injection_inhibit`` is high.

Permit latency
~~~~~~~~~~~~~~

Latency is counted in core cycles from the edge that captures the sample
completing the peak (sample *p* + 1) to the edge that changes the output pin.
It is 11 edges without contention, against the limit of 14.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - baseline subtract
     - 1
   * - shaping filter
     - 3
   * - residual after tail subtraction
     - 4
   * - peak decision and amplitude
     - 5
   * - tag
     - 6
   * - transport to the permit unit
     - 7
   * - sum update
     - 8
   * - threshold compare
     - 9
   * - permit latch
     - 10
   * - output register at the west pins
     - 11

Pad mask
~~~~~~~~

The pad mask was added in release 1.3 as a change in metal on the spare
cells of release 1.2, and is part of the RTL from release 2.0 with the same
address, reset value and timing. It is a plain enabled register on
``core_clk`` in the register file, decoded on the register file's gated
decode clock like the other global fields. Bit *k* of
``PERMIT_PAD_MASK`` (address 0x00D, bits 3:0) set to 1 leaves pad *k* out of
all four sums. The mask acts on the sums alone. A masked pad's hits
are tagged, counted in ``HIT_COUNT``, queued and added to the histograms as
before, so ``QUEUE_OVERFLOWS`` and the frames on the readout stream are the same
as without the mask. The mask is 0 after core reset, and every pad counts.

The mask is applied in the permit unit's input register (edge 7 in the table
above) and adds no edge, so the permit latency of a pad that is not masked
stays 11 edges. A write is carried out at the access edge *W*, the edge at
which the core raises its acknowledge (see *Registers* in the interface
description). It applies to every hit whose tag enters the input register at
*W* + 1 or later, that is every hit completed by sample *W* − 6 or later,
whose trip would reach the outputs at *W* + 5 or later. Hits whose tags
entered the input register at *W* or earlier are counted under the old mask.
For software this means:

- a hit whose peak sample is captured after ``reg_ack`` rises is always under
  the new mask, because ``reg_ack`` rises at least two ``reg_clk`` periods
  after *W*,
- a hit whose peak sample is captured more than four core cycles (33 ns)
  before ``reg_req`` rises is always under the old mask, because *W* comes
  more than three core cycles after the ``reg_clk`` edge that captures the
  request,
- hits between the two are under the old or the new mask, depending on where
  *W* falls.

A change of the mask clears no sum and re-arms nothing. Hits that a pad added
before the change stay in their one-turn sum until the turn closes and in
their 256-turn sum until the window closes, and a sum above its limit stays
above it, so masking a pad never releases a tripped output. A pad that is
unmasked counts again from the first hit whose tag enters the input register
at *W* + 1, in the sums of that hit's own turn and window.

The mask is applied to each hit when it reaches the permit unit, whatever its
turn. A write near a turn boundary therefore divides the hits by their arrival
and not by their turn. The tag stages run up to 15 samples apart, so the hits
of the last slots of the old turn from a pad with a large ``SAMPLE_OFFSET``
arrive after the hits of the first slot of the new turn from a pad with offset
0, and a write between them applies to the former and not to the latter. A
masked pad's tag stage still takes part in closing turns and windows, so the
mask never holds a turn open or closes one early.

``ID`` keeps the value 0x424C4D01 in releases with the mask. Software finds the
field by writing 0xF to address 0x00D and reading it back. A release without
the field reads 0, because the address is unmapped there, and ignores the
write. The probe is made before the outputs are first armed, since every pad is
out of the sums while 0xF is held, and software then writes the mask it needs.

Histogram engine
----------------

Records and banks
~~~~~~~~~~~~~~~~~

A record is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - saturates at
   * - 15:0
     - hits
     - 65,535
   * - 27:16
     - class 0 hits
     - 4,095
   * - 39:28
     - class 1 hits
     - 4,095
   * - 51:40
     - class 2 hits
     - 4,095
   * - 63:52
     - class 3 hits
     - 4,095

Bank *b* of a set holds the slots with slot[1:0] = *b*, at address slot[10:2].
Set A is ``bank_a0`` to ``bank_a3`` and set B ``bank_b0`` to ``bank_b3``.

Queues and merger
~~~~~~~~~~~~~~~~~

Each pad has an 8-entry hit queue. A tagged hit that finds its queue full is
lost and counted in ``QUEUE_OVERFLOWS``. The merger takes the oldest slot among
the queue heads, by turn and then slot. It waits until every pad's tag stage
has passed that slot, then pops every queue head of that slot and issues one
update whose hit increment is the number of heads popped and whose class
increments count them by class. A pad with two hits in one slot gives a second
update for the slot in the next cycle. Under one hit per slot on every pad this
is one update every three cycles.

A tagged hit is pushed at *e*\ :sub:`p` + 8. The merger pops the heads of a
slot at *e*\ :sub:`s` + *D* + 10 at the earliest, where *s* is the slot's last
sample, and pops one update an edge. Each cycle in which a lane holds its read
delays the pops by one edge.

Bank lanes
~~~~~~~~~~

Lane *b* serves bank *b* of both sets. It runs four stages: read (R), data (D),
add (A) and write (W). The read data is registered at the macro's pins in D.
The forwarding selects are computed in D from the addresses of the updates in
A and W and registered, so A is a 3-way select and the field adds. An update to
the same slot in the next cycle takes the first one's sum and issues no read,
so back-to-back updates of one slot do not stall. A read waits in every cycle
in which stage W writes the same macro, and the merger holds. Updates of
different slots of one bank on successive edges can hold a read for three
cycles. Each macro takes the lane's sum as write data only in a lane write to
it, and zero otherwise.

Sets, frames and drain
~~~~~~~~~~~~~~~~~~~~~~

A frame is the histogram of one set over the turns it acquired. The set of a
turn is decided when the turn starts on the slot counter. If the acquiring set
has at least N turns (N = ``FRAME_TURNS`` + 1, 1 to 4,096) and the other set is
drained and cleared, the new turn goes to the other set and a new frame starts.
If the other set is not drained, the new turn stays in the acquiring set, the
frame grows by one turn, ``OVERRUN_COUNT`` counts up and the frame's overrun
flag is set. Every hit carries the set of its own turn.

The drain of a finished set starts when every pad's tag stage has passed the
first slot of the next frame's first turn, and no update of that set is queued
or in a lane. It reads slots 0 to 2,047 in order, one record a cycle across the
four banks, and writes zero to each address after reading it. It stops while
the output stage is full, and never waits for the acquiring set, whose macros
it does not use. A finished set counts as drained from the edge at which the
output stage takes its last record, which is the edge that transfers word
2,047 when ``readout_ready`` is high and one edge after the last zero write.
The last records wait in the lanes' read data registers until then, so the
set is not released earlier. A turn that starts with sample *n* goes to the
drained set only if that edge is *e*\ :sub:`n−1` or earlier.

With no update of the finished set queued or in a lane, the header of the
finished frame is on ``readout_data`` from *e*\ :sub:`n` + *D* + 15, where *n*
is the first sample of the turn that swaps the sets, the first turn of the
next frame. When that turn lasts only *k* = 1 or 2 samples, ended by a late
marker, the pads pass its first slot as the next turn starts, and the header
is on ``readout_data`` from *e*\ :sub:`n+k` + *D* + 12. A queued update of the
finished set delays the header to the eighth edge after its pop. The header is
offered when record 0 reaches its read data register, so with
``readout_ready`` high a frame has no idle cycle, and its 2,049 words are
transferred at 2,049 successive edges.

A frame on the readout stream is a header word followed by 2,048 records in
slot order, 2,049 words, a third of a turn without back-pressure.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 63:56
     - 0xA5
   * - 55:40
     - frame number (0 after reset, counts up)
   * - 39:24
     - turns acquired (saturating)
   * - 23
     - overrun flag
   * - 22:0
     - zero

After core reset the eight macros are written with zero in parallel, 512
cycles, and both sets count as drained. ``STATUS.ready`` then rises, and the
first turn marker after it starts frame 0 in set A.

Readout output stage
~~~~~~~~~~~~~~~~~~~~

The output stage has two entries. ``readout_data`` and ``readout_valid`` leave
registers, and a word is transferred at every rising edge with both
``readout_valid`` and ``readout_ready`` high. ``readout_ready`` drives the load
enable of the stage directly, so a word is never lost or repeated, whatever the
ready pattern.

Register port
-------------

The requester holds ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable while
``reg_req`` is high. ``reg_req`` is captured by a ``reg_clk`` register and
crosses into the core through a two-stage synchronizer. The core does the
access and raises an acknowledge level, which crosses back through a two-stage
``reg_clk`` synchronizer. The ``reg_clk`` side then captures the read data and
raises ``reg_ack``. The requester drops ``reg_req``, the core drops its
acknowledge, and ``reg_ack`` falls. The held address, write data and read data
registers have no reset. The SRAMs are not reachable from the register port.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must be held low for at least
160 ns with both clocks running (four ``reg_clk`` periods and 19 ``core_clk``
periods).

Core reset clears every core register except the held read data, sets
``beam_permit`` low and ``injection_inhibit`` high, drops ``readout_valid`` and
starts the memory clear when it ends. Its assertion also reaches the ``reg_clk``
side through a ``reg_clk`` synchronizer, which clears the acknowledge
synchronizer and ``reg_ack`` on a ``reg_clk`` edge, so ``reg_ack`` never
changes inside the requester's setup window. A request is not acknowledged
while the core is in reset.

Register-port reset clears the captured request and ``reg_ack``. The core sees
the request fall and returns to idle, so no half transfer completes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``reg_clk``
     - ``scan_enable``
     - ``test_mode``
   * - ``func``
     - 120 MHz
     - 25 MHz
     - 0
     - 0
   * - ``shift``
     - 25 MHz
     - 25 MHz
     - 1
     - 1

Clock gates (``sg13g2_slgcp_1``) take ``scan_enable`` or ``test_mode`` on their
test enable. In test mode the reset synchronizers are bypassed from the reset
ports and ``A_MEN`` of every macro is held low. There are eight balanced scan
chains, and the ``reg_clk`` registers form their own chain segment behind a
lockup latch. No chain ends on a synchronizer's first stage, and every chain
ends on a register with an asynchronous reset (*Scan chains* under
*Release 2.0*).

Size
----

The requirements plan 31,000 standard cells beside the eight SRAM macros.
The first synthesis of the full RTL, without the buffers that the flow
removes before placement, gave the counts below (run ``synth-1``).

.. list-table::
   :header-rows: 1

   * - ``TRACKED_PULSES``
     - cells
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

One tracked pulse costs about 950 cells per pad. No value from 2 to 4
reaches 31,000, so ``TRACKED_PULSES`` is 2, the nearest, and the planned size
of this block is the measured 41,465 cells. The histogram engine (about
8,000 cells, 2,143 of them flip-flops in queue entries and read and sum
registers), the configuration registers (830 flip-flops) and the T[1] and
lead products of the pad channels account for the growth over the plan. The
limits set the planned size to this count, 41,465 cells, and the size check
passes up to 1.5 times it (62,198), twice the requirements' 31,000.

Floorplan
---------

The core is a rectangle at 1.6:1 with its long side on the south edge, at a
starting utilization of 52% counting cells and macros together. Signals are
routed on Metal1 to Metal5. The block's supply grid uses Metal5 and TopMetal1,
and TopMetal2 belongs to the chip.

Outline
~~~~~~~

The eight macros take 8 × 784.48 × 191.34 um = 1.20 mm², and the synthesized
standard cells 0.591 mm² at ``TRACKED_PULSES`` = 2 (run ``synth-1``). At 52%
the core is (1.20 + 0.59) / 0.52 = 3.45 mm², and at 1.6:1 that is
√(1.6 × 3.45 mm²) = 2,349 um wide and 1,468 um high. ``flow/outline.tcl``
rounds it to whole rows (3.78 um) and sites (0.48 um), which gives a core of
2,348.16 × 1,470.42 um and, with a 10 um margin, a die of
2,368.32 × 1,493.10 um (run ``place-1``).

The macro stack sets a lower bound on the height. A macro column is
4 × 191.34 + 2 × 110 = 985 um tall, which leaves a south band of about
485 um for the pad channels in a core 1,470 um high. A smaller cell area would
shrink the band below what the pad channels and their 72 front-end pins need,
so the outline is not taken below this height.

.. code-block:: text

                          north pins: readout_*, reg_*
     +------------------------+-------------+------------------------+
     | bank_a1            R0  |             | bank_a3            R0  |
     |   lane 1 channel       |             |   lane 3 channel       |
     | bank_b1            MX  |             | bank_b3            MX  |
     | bank_a0            R0  |    spine    | bank_a2            R0  |
     |   lane 0 channel       |             |   lane 2 channel       |
     | bank_b0            MX  |             | bank_b2            MX  |
     +------------------------+-------------+------------------------+
     |   pad 0    |   pad 1   |   permit    |   pad 2   |   pad 3    |
     +------------+-----------+-------------+-----------+------------+
          south pins: adc_sample and dac_baseline by pad, core_clk

Macros
~~~~~~

The macros stand in two columns, flush with the west, east and north core
edges. Lanes 0 and 1 are in the west column and lanes 2 and 3 in the east, the
higher lane to the north. Each lane's two macros face each other across a
channel 110 um deep (29 rows), and the two lanes of a column stand back to back
with their pinless edges together. Every signal pin of the macro is on Metal2
along the long edge that is south in R0, so R0 for set A and MX for set B turn
both pin edges to the channel.

.. list-table::
   :header-rows: 1

   * - from the north core edge (um)
     - west column
     - east column
     - orientation
   * - 0 to 191.34
     - ``bank_a1``
     - ``bank_a3``
     - R0
   * - 191.34 to 301.34
     - lane 1 channel
     - lane 3 channel
     -
   * - 301.34 to 492.68
     - ``bank_b1``
     - ``bank_b3``
     - MX
   * - 492.68 to 684.02
     - ``bank_a0``
     - ``bank_a2``
     - R0
   * - 684.02 to 794.02
     - lane 0 channel
     - lane 2 channel
     -
   * - 794.02 to 985.36
     - ``bank_b0``
     - ``bank_b2``
     - MX

The positions are rounded to whole rows, so the south edge of every macro lies
on a row boundary and each figure can grow by up to one row. A macro has 348 signal
pins on its channel edge, 2.25 um apart on average. Of these 141 are used
(address, data in and out, clock and controls) and the byte mask and BIST pins
are tied off. The channel holds the lane's pipeline, the address and write
data registers, and the DOUT registers of both macros, so every used pin is
within 110 um of its register and the read data is registered at the pins.
The keep-outs are 10 um along the pin edges and 5 um elsewhere, which leaves
90 um (23 rows) of the channel for cells. In the first estimate the columns
leave 1,545 − 985 − 500 = 60 um above the south band.

Spine and south band
~~~~~~~~~~~~~~~~~~~~

The spine is the space between the columns, 2,470 − 2 × 784.48 = 901 um wide
in the first estimate. It holds the slot tagger at its south end, the hit
queues, the merger, the set control and the drain in the middle, and the
readout output stage, the register port and the register file at the north
pins. Hits travel north through the spine and then east or west along the
lane channels.

The south band is 500 um deep across the full width. Pad channels 0 to 3 lie
from west to east, each above its own pins and each about a quarter of the band
wide, with the permit unit between pads 1 and 2. The multipliers of each pad
lie between its pins and the macros.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south
     - ``adc_sample``, ``dac_baseline`` grouped by pad, pad 0 at the west,
       ``core_clk`` and ``core_rst_n`` at the centre
     - 74
   * - west, south third
     - ``turn_marker``, ``injection_flag``, ``beam_permit``,
       ``injection_inhibit``
     - 4
   * - north, centre
     - ``readout_*``, ``reg_*``
     - 147
   * - east, south third
     - ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18

The pins of each group are spread about its centre at 9.6 um, and the 147
north pins at 4.8 um, which spans about 700 um of the 901 um spine. Pins on the
north and south edges are on Metal2 and pins on the west and east edges on
Metal3. The die adds a margin of 10 um around the core.

Clock tree
----------

The ``core_clk`` tree starts at its pin at the south centre. Every net from the
root to the last branch is routed on Metal4 and Metal5 at twice the minimum
width and spacing (0.40 um wide and 0.42 um apart), and only the nets below the
leaf buffers use the lower layers. The trunk runs north up the spine on Metal4,
and branches run east and west on Metal5 along the south band and along the
four lane channels. The small ``reg_clk`` tree at the north centre follows the
same rule.

Below the trunks the tree builder makes the branches and the leaves. Every
buffer it adds is a ``sg13g2_buf_8``, sinks are clustered within a diameter
of 100 um and up to the library's fanout limit of 8, and no dummy load is
added. In release 1.3 the builder used ``sg13g2_buf_16`` throughout and 330
dummy loads, and the tree took 16.1 mW of the workload's 50.7 mW, most of it
in the buffers' own internal power (*Workload power of release 1.3* in the
run records). The lighter tree keeps the insertion delay of the heavier one.

At the slow corner with the derate applied, the insertion delay is at most
2.7 ns with a planned mean of 2.0 ns, and the skew is at most 0.6 ns over every
sink, SRAM clock pins included.

The front-end registers need an early branch. The DAC outputs must be at the
pins 5.4 ns before the next edge at the block's pin, which leaves
8.333 − 5.4 − 0.25 = 2.68 ns for the launch latency, the register's
clock-to-output and the output buffer. The register takes about 0.48 ns and the
buffer with its 20 fF load about 0.3 ns, derated, so the latency must stay
below about 1.9 ns, under the planned mean. The ADC and DAC registers therefore
sit on an early branch near the root with a target of 1.5 ns, which keeps
0.4 ns in hand, and they are listed as offset registers for pin timing. The
sinks then span 1.5 to 2.1 ns, within the 0.6 ns skew and 0.6 ns under the
insertion limit. The registers of the other ports stay within 0.3 ns of the
mean.

The SRAM clock pins sit at the early end of the window, at 1.5 to 1.7 ns, to
give the read path the time between them and the later DOUT registers. The
early clock costs nothing on the write side, because the macro's input setup
times are negative over the whole range of the slow model and its hold time is
0.06 ns. ``A_CLK`` is at 386.4 um along each macro's pin edge, so the two
clock pins of a lane face each other across the channel and one tap serves
both.

The insertion delay, the skew and the layer rule are measured on the final
layout by the project's own scripts. Sign-off also holds the clock-pin slew at
the typical corner to 150 ps.

Spare cells
-----------

The base layout carries spare cells, so that a late functional change can be
made in metal only, on the base layers of an earlier release. Spares sit in
islands of 27 cells, on a grid of 150 um over the standard-cell area and at
the same pitch along the middle of each 111 um channel between two memories
of a column. A grid point on a memory or within 15 um of one is dropped,
which leaves 103 points, and an island that serves no logic is removed after
global placement (*Spare cells of release 2.0*), which leaves 98 in release
2.0. The islands are created after global placement and
legalized with the rest, so each stays within a few rows of its point.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per island
     - in the block
   * - scan flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 196
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 2
     - 196
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 196 each
   * - NOR2 with one inverted input
     - ``sg13g2_nor2b_1``
     - 1
     - 98
   * - NAND3, NOR3
     - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - 98 each
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 196
   * - AND-OR, AND-OR-invert
     - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     - 1 each
     - 98 each
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - 98
   * - buffers
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - 98 each
   * - hold delay
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - 98
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2
     - 196
   * - tie low
     - ``sg13g2_tielo``
     - 6
     - 588

The content follows the changes that this block can expect after its base
is fixed. A new register field of up to eight bits needs a flip-flop and a
hold multiplexer for each bit, an address compare of two or three gates and a
read-back AND-OR term for each bit. A gating term on an existing signal needs
one NAND, NOR or inverted-input NOR, a select needs a multiplexer, and a
repaired hold path needs a delay cell or a buffer. A change in metal can add
no cell, so the antenna diodes and the hold cells must already be in place.
With two flip-flops in each island and a pitch of 150 um, an eight-bit field
draws on four or five islands, all within about 300 um of its logic.

Every spare input is tied low through a tie cell of its own island, and no
tie cell drives more than eight pins, the fanout limit of the library. Spare
outputs are left unconnected. Gates, ties, diodes and tie nets are marked
``dont_touch``, so that no repair step resizes, buffers or removes them.

The spare flip-flops are not clocked. Their clock, data, scan data and scan
enable pins are tied low like the other inputs, and they are in no scan chain
until a change puts them to use, clocks them from a free leaf load of
``core_clk`` and splices them into a chain (*Spare cells of release 2.0*).
The reset pin of each spare flip-flop is on the core reset net of the nearest
register clocked directly by ``core_clk``, since a new register of this block
resets with the core. There are no ``reg_clk`` spares, because the register port only carries
accesses across and holds no configuration.

The spares are measured on the final layout by the project's own script: the
count of each kind, the ties and loads of every unused spare, the clock of
every spare flip-flop, the distance from every island to a free leaf load,
and the farthest standard cell from the nearest unused
spare flip-flop and from the nearest unused spare gate, each at most 220 um
(Manhattan distance between cell centres). The 220 um allows for the
corners of the core beside the memories, where the grid leaves the largest
gaps.

Pad mask change in metal
------------------------

Release 1.3 made ``PERMIT_PAD_MASK`` in metal on the release 1.2 layout, from
28 spare cells of four islands, with the RTL and testbench changes kept as a
patch and a sign-off configuration of their own. Release 2.0 takes the mask
into the RTL (see *Pad mask*), so the base is synthesized from the RTL that the
testbench runs, and the patch, the change's script and its configuration are
retired. The release 1.3 change is described at its commit.

Power grid
----------

The grid carries ``VDD`` and ``VSS``. Metal1 follow-pins run along every row.
TopMetal1 stripes run north to south over the whole core, macros included,
2.2 um wide with one pair every 75.6 um, and the rows connect straight up to
them. Metal5 stripes run east to west over the macros and join the macros'
Metal4 supply pins to TopMetal1. The block's supply pins are its TopMetal1
stripes.

The macros block Metal1 to Metal4, and their supply pins are Metal4 strips
across the macro. ``VSS!`` runs the full height, ``VDDARRAY!`` covers all but
the 45 um next to the pin edge, and ``VDD!`` only the 38.8 um band at the pin
edge. The Metal5 stripes over the macros are 2.0 um wide with one pair every
30.24 um, less than the 38.8 um band, so every strip of every pin group is
crossed by a stripe of its own net. ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``.

The static drop is held to 2% per rail, 24 mV at 1.2 V. It is analysed with
the supply fed where the chip's TopMetal2 straps cross the TopMetal1 stripes,
taken 300 um apart until the chip sets their pitch. The first estimate of the
power is about 60 mW (50 mA). Of this the macros take about 12 mW, because a
read costs about 69 pJ and a write 80 pJ in the typical model, and the
sustained load gives one of each every three cycles for the updates and one of
each per cycle for the drain during a third of the time. Each of the 33
TopMetal1 stripes of a net carries about 1.5 mA, and drops about 0.1 mV over a
300 um span loaded evenly. The Metal1 rails between stripes drop far less. The
margin is wide, so the grid is set by the macros' pin groups and by routing
space rather than by the drop, and the power figure is replaced by the
workload's.

Electromigration
----------------

The block runs for fifteen years at up to 125 °C. The static drop check does
not judge current density, so every supply element and every clock and signal
net is held to the kit's DC average current densities, derated to that life.

The kit gives one average limit per layer, in the technology LEF
(``DCCURRENTDENSITY AVERAGE``) and in the *SG13G2 Process Specification*
(Rev. 1.2, section 2.15 *Maximum Current Densities*). Its cut figures are
per via (unit mA/Via there). Read per um² of cut area they would be 28 times
lower on Via1, whose cut is 0.19 × 0.19 um. The kit gives no RMS or peak
limit.

.. list-table::
   :header-rows: 1

   * - layer
     - kit's limit
     - derated to 15 years at 125 °C
   * - Metal1
     - 1 mA/um
     - 0.428 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.856 mA/um
   * - TopMetal1
     - 15 mA/um
     - 6.42 mA/um
   * - TopMetal2
     - 16 mA/um
     - 6.85 mA/um
   * - Via1 to Via4
     - 0.4 mA per via
     - 0.171 mA per via
   * - TopVia1
     - 1.4 mA per via
     - 0.599 mA per via
   * - TopVia2
     - 10 mA per via
     - 4.28 mA per via

The process specification allows a fixed 0.36 mA on Metal1 lines of 0.16 to
0.36 um and 0.6 mA on Metal2 to Metal5 lines of 0.2 to 0.3 um. The check takes
the width times the density at every width instead, which is lower for those
lines.

The kit's limits hold for less than 0.01% failures in 11 years at 105 °C (note
A.v of the process specification). By Black's law the life goes with
J\ :sup:`-n` exp(Ea/kT), so at the same failure fraction the current density
for 15 years at 125 °C is the kit's times
(11/15)\ :sup:`1/n` exp((Ea/nk)(1/398.15 K - 1/378.15 K)). The kit gives
neither the current exponent nor the activation energy. The project assumes
n = 2, Black's exponent, and Ea = 0.9 eV, above the largest value that Black
reports for aluminium lines (0.84 eV, J. R. Black, *Electromigration failure
modes in aluminum metallization for semiconductor devices*, Proceedings of the
IEEE, 1969), since a higher activation energy derates more above 105 °C. The
factor is 0.856 × 0.500 = 0.428. The result rests on these two assumptions.

The supply currents are those of the sign-off command's drop run, taken at the
typical corner (1.20 V) over the whole workload run. They are scaled by 1.1 to
1.32 V, and by the ratio of the sustained window's power to the whole run's,
both computed by one tool and method from a netlist run of the same workload.
The sustained window is the turns that acquire a frame and read out the one
before (turns 1 to 3 of the workload). The run before them, with the reset, the
memory clear and the first turn, and the readout of the last frame after them
draw 28 to 33 mW, against about 38.8 mW in the window.

The grid's elements are the Metal1 rails, the via stacks from Metal1 to
TopMetal1 at the rail crossings (five cuts on each of Via1 to Via4 and two on
TopVia1), the TopMetal1 stripes and the feed points, and over the macros the
Metal5 stripes, the Via4 and TopVia1 arrays and the macros' Metal4 supply pins.
A clock or signal wire carries current both ways, so its signed average is
zero. Each net is judged instead on its average current in each direction,
I = C V f, with C its extracted wire capacitance at the slow corner plus the
pin capacitance it drives, V = 1.32 V and f its rising transitions per second
in the sustained window. Every wire piece and every via of every net carries
the net's whole current in this check, and an element that fails on it is
judged again on the capacitance downstream of it. The driver's via stack and
the trunks' Via4 cuts are listed apart, since the trunk rule widens the wire
but the router places single cuts. RMS and peak estimates are listed and not
judged.

Grade
-----

The constraints apply 5% on-chip variation, early and late, on cells and nets
at every corner. At the slow corner (1.08 V, 125 °C) the late cell derate is
1.05 × 1.06 = 1.113, which adds the end-of-life ageing of 6% to every cell
delay, clock and data, the macros included. The maximum transition is 1.0 ns
on data and 0.4 ns on clock paths, and the clock uncertainty is 0.25 ns for
setup and 0.05 ns for hold. Hold is checked at the slow and the fast corner.

These settings are made by a script that reads the installed kit and only
tightens it. For each limit it takes the smaller of the kit's value and the
grade's. The kit's standard cells allow 2.5 ns of transition and the macro's
clock pin 0.6 ns, so the grade's 1.0 ns and 0.4 ns apply.

Timing budgets
--------------

The port budgets are the specification's limits. Input and output delays are
maxima, every minimum is 0.0 ns, and the clock uncertainty of 0.25 ns is taken
from each budget. The front-end budgets count from the clock at the block's
pin. The others count from the mean clock arrival at the registers. The
figures for use inside the block are estimates from the slow models with the
derate applied.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - left in the block
     - use and margin
   * - ``adc_sample``
     - 5.4 ns in, at the pin
     - 8.333 − 5.4 − 0.25 + 1.43 (capture latency, early derate)
       − 0.2 (setup) = 3.9 ns
     - hold padding of about 1.9 ns, 2.0 ns margin
   * - ``dac_baseline``
     - 5.4 ns out, at the pin
     - 8.333 − 5.4 − 0.25 = 2.68 ns with the launch latency
     - latency 1.5 ns, register and buffer 0.8 ns, 0.4 ns margin
   * - ``turn_marker``, ``injection_flag``
     - 3.7 ns in
     - 8.333 − 3.7 − 0.25 = 4.38 ns
     - buffer, 100 um of wire and setup 0.5 ns, 3.9 ns margin
   * - ``beam_permit``, ``injection_inhibit``
     - 3.3 ns out
     - 8.333 − 3.3 − 0.25 = 4.78 ns
     - register offset, clock-to-output and buffer 1.1 ns, 3.7 ns margin
   * - ``readout_data``, ``readout_valid``
     - 4.2 ns out
     - 8.333 − 4.2 − 0.25 = 3.88 ns
     - 1.1 ns, 2.8 ns margin
   * - ``readout_ready``
     - 4.2 ns in
     - 3.88 ns
     - buffer tree to about 140 loads in three levels, select and setup
       1.5 ns, 2.4 ns margin
   * - ``reg_*``
     - 18 ns each way
     - 40 − 18 − 0.25 = 21.75 ns
     - under 2 ns
   * - every port in ``shift``
     - 16 ns each way
     - 40 − 16 − 0.25 = 23.75 ns
     - under 2 ns

The input hold of ``adc_sample`` sets the padding. Its data can change at the
clock edge at the pin, while the capture registers see the edge after their
latency, about 0.85 ns at the fast corner on the early branch. The input path
must therefore be at least about 0.95 ns at the fast corner, which is about
1.9 ns at the slow corner and fits in the 3.9 ns. The early branch keeps this
padding short. The other inputs count from the mean arrival, and their
registers are within 0.3 ns of it, so they need at most 0.35 ns of padding.

The crossings between the clocks are bounded to one ``core_clk`` period,
8.333 ns, with no hold check. The held address and write data are captured at
the same ``reg_clk`` edge as the request, and the core samples them no earlier
than two ``core_clk`` periods later, after the request synchronizer. The read
data is held from the access edge, and the ``reg_clk`` side captures it at
least two ``reg_clk`` periods after the acknowledge reaches it. The reset
ports and the core reset synchronizer on the ``reg_clk`` side are bounded the
same way.

SRAM read path
~~~~~~~~~~~~~~

The read is the longest path. In the slow model the clock-to-DOUT delay is
6.42 to 6.73 ns over the model's range of clock slew and load, and about 6.45
to 6.51 ns with the DOUT register at the pins and a clock slew of 0.1 to
0.2 ns. With the late derate of 1.113 that is 7.18 to 7.25 ns. Against
8.333 − 0.25 = 8.08 ns, less about 0.15 ns of setup and about 0.1 ns for the
derates on the separate clock branches, the path keeps about 0.6 ns. The
worst point of the model (7.49 ns derated) leaves about 0.35 ns. The early SRAM
clock adds 0.2 to 0.4 ns to both figures. No logic may be placed between
``A_DOUT`` and its register.

Each lane's stage A is a three-way select and the saturating field adds, the
widest of 16 bits, with the selects registered in stage D. The permit path uses
11 of its 14 edges.

Frequency headroom
------------------

The block has one grade, 120 MHz at the slow corner with the end-of-life
derate, and no speed grade is planned. The shortest period that each path
class allows is measured on the released layout by ``make headroom`` and
listed in the integration notes. The figures below are those of route-18
(release 2.3).

With the present bank lanes the SRAM read into the stage D register sets the
shortest period at about 8.0 ns. It had +0.299 ns at 8.333 ns with the
memories' early clock already in, which gives 8.03 ns. The path runs from the
macro's clock pin to the read data register at its pins with no logic
between, so synthesis and repair cannot shorten it, and the skew window is
already used. A faster grade therefore needs a two-cycle read, and the lanes'
forwarding must change with it, because it covers only the updates in flight
during a one-cycle read.

The DAC outputs come next. The front-end budgets are 65% of the period
(5.4 ns at 8.333 ns), so the block keeps 35% of it, and their +0.170 ns
allows 8.333 − 0.170 / 0.352 = 7.85 ns. If the front end kept 5.4 ns at a
shorter period, they would allow only 8.16 ns and set the period instead.
Their margin follows the arrival of the front-end registers, and with it the
tree's mean. The front-end branch must arrive no more than 0.10 ns before
that mean to keep the DAC outputs' hold in shift, since each 0.1 ns of lead
at the slow corner costs about 0.04 ns of that hold at the fast corner. More
margin must therefore come from an earlier tree as a whole.

A power limit that scales with the clock applies to the corrected total (with
the macros' states) as well as to the sign-off figure. The 37.61 mW of
route-18 would be about 41.8 mW at 7.5 ns. Any netlist that grows needs an
area budget, a starting utilization and an outline entry of its own, because
the base's outline leaves room for only about 6% more cell area.

Hand-off views
--------------

The LEF abstract has the die outline as its size and every signal pin with
the layer and shape it has in the routed block, on Metal2 on the north and
south edges and on Metal3 on the west and east edges. ``VDD`` and ``VSS`` are
the TopMetal1 stripes. Metal1 to Metal5 and TopMetal1 are obstructed over the
whole outline except for a cut-out of one routing pitch around each pin on its
own layer, and the abstract has nothing on TopMetal2.

The Liberty models at the slow and the fast corner are timed from the routed
block with its extracted parasitics and the functional constraints of their
corner, with the ports' driving cells and loads and the grade's derates in
force, so every arc already holds the end-of-life and on-chip variation
allowance. The arcs count from the pins: the delay of each port's driving
cell into its pin net, which the chip's own driver replaces, is taken out of
every figure, the clock latency inside the input arcs, the clock-to-output
arcs and the insertion delays included, and each figure is taken at the slew
that the driving cell gives at the pin. Each gives the setup and hold of every input that reaches a
register, the clock-to-output delay and transition of every output against
its load, and the earliest and latest insertion delay of ``core_clk`` and
``reg_clk``. The slow model serves setup at the chip, so its clock-to-output
tables hold the latest arrival at each output. The fast model serves hold, so
its tables hold the earliest arrival, launched by the early clock. An input
pin has the capacitance that the block itself presents (the port wire and the
gate pins on it, without the 20 fF load of the constraints). An output pin has
none, because the clock-to-output tables already contain the port wire and are
indexed by the load outside. The resets and ``scan_in`` are budgeted by a
maximum delay that ignores clock latency, so their setup arcs leave out the
latency of the capturing clock inside the block.

Each figure must agree with the routed block timed the same way, with the
drivers' delays into the pin nets taken out, to within the larger of 2% and
10 ps, with the outputs loaded with 20 fF. The model and the
block come from the same timer, database and parasitics, so rounding and the
interpolation of the output tables between load points (4 ps on route-10) are
all that may differ, while a model without the derates is off by at least 5%
on every arc. Each model is also timed in use, as one cell in a wrapper that
brings every port out, against the same wrapper with the routed block flat
under the corner's constraints at the wrapper ports, whose driving cells
drive the model's pins as they drive the block's. The worst setup and hold
slack of every port must agree within the same tolerance. The slow model is
compared on input setup, input hold and output setup, and the fast model on
input setup, input hold and output hold.

The front-end report gives, for each of the 40 ``adc_sample`` and 32
``dac_baseline`` bits at the slow and the fast corner, the budget, the
arrival, the clock latency at the register and the slack of the setup and the
hold check, and every slack must be zero or positive.

Release 2.0
-----------

Release 2.0 is the base that follows release 1.3. It takes the pad mask into
the RTL with its function unchanged, lowers the workload power by the
measures that the analysis of release 1.3 supports (*Workload power of
release 1.3* in the run records), redesigns the spare cells around that
analysis, and orders the scan chains so that every ``scan_out`` is known
after reset. The outline, the pins, the supply grid, the trunk rule and every
budget of release 1.3 stay as they are. The plan was reviewed before it was
built, and rows B1 to B4 of the design review changed it in four places: the
read enable of the macros stays as it is, the operand register and the peak
decision share one threshold comparison, the tied spare clock pins are an
exception of the checks, and no island buffer serves as a clock leaf.

Pad mask in the RTL
~~~~~~~~~~~~~~~~~~~

``PERMIT_PAD_MASK`` keeps its address, reset value and timing (*Pad mask*).
The four modules that release 1.3 changed by its patch (the package, the
register file, the permit unit and the top) are now the base RTL. The netlist
is synthesized from the RTL that the testbench runs, so the test-mode
difference of the spare decode flip-flop in release 1.3 is gone. The RTL
hashes were taken again at the freeze of release 2.0.

Power
~~~~~

The workload of the testbench (``+test=workload``) drew 50.68 mW in release
1.3 (signoff-10), 54% of it in the clock network. Each measure below was judged
by a trial to the clock tree, or by an activity what-if on the base's
tree-stage database, against the base at the same stage (51.39 mW in that
estimate), and then built together in the base.

.. list-table::
   :header-rows: 1

   * - measure
     - change
     - expected saving (mW)
     - cost
   * - lighter clock tree
     - ``sg13g2_buf_8`` leaves and tree buffers, sinks clustered within
       100 um, no dummy loads (*Clock tree*)
     - 8.2
     - none at the tree stage
   * - spare flip-flops off the tree
     - clock pin tied low (*Spare cells of release 2.0*)
     - 4.3 alone, 2.4 more with the lighter tree (10.5 for both)
     - a change clocks a used flip-flop in metal
   * - clock gates on rarely updated registers
     - ``clock_gate`` on enables that the RTL already forms (table below)
     - 2.7 net
     - 30 gates and 8 flip-flops
   * - operand register of the speculative tail multipliers
     - the residual is loaded into a 12-bit register of each pad only when
       a product can be used (*Pile-up resolver and peak finder*)
     - 0.7 net
     - 13 flip-flops and one gate a pad

The macros keep ``A_REN`` as it is. Driven by the enable, it would save
0.29 mW on the macros' own states, but the timer weighs ``A_MEN``, ``A_WEN``
and ``A_REN`` as independent, so the sign-off figure would fall by 8.5 mW and
no longer show the macros' power (design review B1). For the same reason no
measure is taken whose saving shows only in the timer's model of independent
states. The timer books the macros' clock pins about 1.4 mW low on the
workload even so, and the project's power breakdown gives a second total with
the macro clock pins weighted by the joint enable states that the workload
holds. Both totals are held to 40 mW, the sign-off figure by the sign-off
command and the corrected one by ``make checks``.

The gates are listed below. Every one uses the ``clock_gate`` wrapper, is
transparent in scan shift, and loads its registers in exactly the cycles in
which they loaded before.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - flip-flops
     - enable
   * - permit sums, all 24 bits of the eight sums
     - 1
     - 192
     - any gap or injection hit, or a clear of a turn or window
   * - ``open_turn`` of the permit unit
     - 1
     - 9
     - ``turn_passed``
   * - ``position_turn`` of the four tag stages
     - 4
     - 36
     - restart, or the end of the last slot
   * - ``current_turn`` and ``marker_errors`` of the slot tagger
     - 2
     - 25
     - ``start`` and ``misplaced``
   * - frame registers of the set control
     - 1
     - 59
     - ``turn_start``
   * - ``queue_overflows``
     - 1
     - 16
     - any queue overflow
   * - hit counts of the four pads
     - 4
     - 128
     - ``hit_valid`` of the pad
   * - lead products of the four pads
     - 4
     - 48
     - ``hit``
   * - taps and tail products of the tracked-list entries
     - 8
     - 176
     - entry written in this cycle or live in the last one
   * - operand registers of the four pads
     - 4
     - 48
     - the threshold comparison, with no peak
   * - tail products of ``u_tail_1`` to ``u_tail_3``
     - none
     - 144
     - ``peak``, on the amplitude clock

A tracked-list entry must load once more after it expires, so that its tail
product returns to zero, and a flip-flop of each entry holds its live flag of
the last cycle for that. The block has 182 clock gates in all.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands keep their content and the 150 um grid, and the grid points that
serve no logic are dropped: after global placement, every logic cell is given
its nearest island, and an island given no cell is removed with its cells and
tie nets. The power saved is too small to measure, so the rule serves area and
keeps no island in a region that no change can use.

The spare flip-flops are not clocked. Their clock pin is tied low through a
tie cell of the island, like their other inputs, and they stay out of the
tree and the chains. On the leaves of release 1.3 the spare flip-flops and the
leaves that reached only them cost about 3.4 mW of a workload that may never
need them. The alternatives cost more. A spare clock gate that is a sink of
the tree is balanced by the tree builder and costs 14.8 mW, and spare gates
put on the leaves after the tree save 0.9 mW but move a used flip-flop 0.21 ns
past the latest sink, which breaks the skew limit.

The tied clock pins are an exception of the constraint check and of the
clock tree check. A tied register clock pin is accepted only on a spare
flip-flop (``spare_<island>_flop<n>``) that drives no load and has its clock,
data, scan data and scan enable on tie cells of its own island. No design
register can meet that, so a design register with a tied clock still fails
both checks.

A change that uses a spare flip-flop connects its clock in metal to a leaf
net of ``core_clk`` that is not behind a clock gate and drives fewer than
eight loads, and never to a cell of the island: a leaf net that drives a
buffer becomes a trunk net, whose lower-layer wiring would then break the
trunk rule (design review B4). The leaves of the SRAM clock pins count, since
a flip-flop there is clocked as early as the memories, which is inside the
arrival window of the registers. The base keeps such a free load within
400 um of every island. While the tree is built, one spare flip-flop
of every island is a load of ``core_clk``, and the tree builder gives it a
leaf like any register. It is tied low again before the tree is repaired, so
the leaf that served it keeps a free load near the island, or drives nothing
where the island lies away from other registers.

The distance of 400 um follows from what a connection in metal can drive.
On the placed tree at the slow corner, a spare flip-flop joined 400 um away to
a ``sg13g2_buf_8`` leaf with seven loads has a clock slew of 0.120 ns and an
arrival 0.064 ns later than at the buffer, and to a ``sg13g2_buf_4`` leaf with
one load 0.156 ns and 0.117 ns. Both are well inside the clock slew limit of
0.4 ns, and the added arrival is small against the spread of the leaves'
arrivals, so the skew limit is judged by the change's own sign-off. The
reserved loads keep every island within 369.1 um of a free load in
the release build, and the spare check reports the distance of every island
and fails one over 400 um.

The change adds a sink to the tree, so its configuration lists the used
flip-flops under the ``[frozen]`` table's exceptions for the clock tree, and
its own sign-off judges the skew, the clock slew and hold with them.

Scan chains
~~~~~~~~~~~

Every chain ends on a register with an asynchronous reset, so that every
``scan_out`` is known after reset in functional mode. In release 1.3 chain 4
ended on ``u_register_port.access_addr[11]``, which has no reset, and the
four-state reset check on the final netlist failed on ``scan_out[4]``. After
ordering by location and after the rule for synchronizer stages, the stitcher
moves to the end of such a chain the reset register of the chain's last clock
segment whose move adds the least wire, skipping the first stages of
synchronizers. This keeps the chain's clock order and needs no second lockup
latch. The four-state reset check runs on the final netlist in
``make checks``.

Targets
~~~~~~~

The figures of release 2.0 come from its release build (route-15, sign-off
run signoff-13) and the project's checks on it.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3
     - release 2.0
   * - outline
     - 2,368.32 × 1,493.10 um
     - unchanged
   * - utilization at the floorplan
     - 51.9%
     - 52.0% (41,174 cells at synthesis, 41,465 planned)
   * - clock trunks on Metal4 and Metal5 at double width and spacing
     - 652 trunk nets
     - 679 trunk nets
   * - insertion delay, limit 2.7 ns
     - 2.088 ns
     - 2.119 ns
   * - skew, limit 0.6 ns
     - 0.470 ns
     - 0.457 ns
   * - clock slew at every tree pin, limit 0.4 ns
     - 0.202 ns
     - 0.260 ns (slow corner)
   * - port budgets
     - all met, DAC outputs +0.270 ns at the worst
     - all met, DAC outputs +0.157 ns at the worst
   * - free leaf load of every island, at most 400 um
     - none (spares on leaves)
     - 369.1 um at the farthest island
   * - workload power, limit 40 mW
     - 50.68 mW (52.10 mW with the macros' states)
     - 35.97 mW (37.39 mW with the macros' states)

Compact derivative
------------------

The compact derivative ``loss_processor_compact`` is the frozen RTL and
netlist of release 2.0 in an outline one fifth smaller. Its design file,
testbench, constraints and RTL hashes are the base's, and so is every target
but the die area, which the specification holds to 2,829,000 um², 80% of the
base's 3,536,139 um², with the same 1.58 to 1.62 aspect and the long side
south. The base layout stays as released. The flow builds the derivative with
``make VARIANT=compact``, which adds the settings of ``flow/compact.mk`` to the
base's and builds in ``build/compact``, and ``signoff/loss_processor_compact.toml``
signs it off.

Outline
~~~~~~~

The outline is derived from the die limit, not from a utilization. With the
base's margins of 21 sites and 3 rows on each side (20.16 × 22.68 um in
all), the largest core on the site and row grid at 1.6:1 whose die stays
under the limit is 4,387 sites by 346 rows, 2,105.76 × 1,307.88 um. The die
is then 2,125.92 × 1,330.56 um, 2,828,664 um² at 1.598:1. The frozen cells
(0.593 mm² without buffers) and macros (1.201 mm²) fill 65.1% of the core at
the floorplan, by the figure that ``flow/outline.tcl`` prints.

Column stack
~~~~~~~~~~~~

The macro columns stay flush with the north edge, and the stack is computed
from the floorplan's rounded pitches. Each pitch is rounded up to whole rows
of 3.78 um.

.. list-table::
   :header-rows: 1

   * - pitch
     - base
     - compact
   * - lane pitch (macro and channel)
     - 80 rows, 302.40 um, channel 111.06 um
     - 75 rows, 283.50 um, channel 92.16 um
   * - back-to-back pitch
     - 52 rows, 196.56 um
     - 52 rows, 196.56 um
   * - column height
     - 992.70 um
     - 954.90 um
   * - south band
     - 476.28 um
     - 351.54 um

With the base's lane pitch the band would be 313.74 um, 0.65 mm² of rows,
and the pad channels would sit at about 77%. A lane channel of the base holds
about 35,000 um² once routed (route-15): the lane's pipeline of 25,000 um²,
the macros' tie-offs, three or four clock leaves and one spare island. The
compact channel (``LANE_CHANNEL_UM`` = 90) keeps 72.16 um of rows between the
two 10 um pin keep-outs, 56,600 um², where that area is 62%. Every channel,
lanes 1 and 3 included, keeps its rows and its spare island. The 38 um taken
from the two channels of a column go to the band.

The spine between the columns is 536.48 um wide. The 147 north pins need
490 um of it at a pitch of 3.36 um, in the same order as in the base.

Regions
~~~~~~~

The cells of the base take 0.876 mm² once routed, against 1.46 mm² of free
rows in the compact core, 60% on average (base: 41%). The regions below are
sized from the unit areas of route-15 before placement. The pins and the
front-end registers, which are placed over their pins, hold each pad channel
in its region, so no fence is drawn. The unit areas and region densities that
``flow/unit_areas.py`` reports at placement (``make VARIANT=compact place``)
and on the final layout, with the layout picture, show whether each unit
stays in its region.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um²)
     - units
     - unit area, route-15 (um²)
   * - band west, under the west column
     - 271,900
     - pad channel 0
     - 74,500
   * - band centre, between the columns
     - 188,500
     - pad channels 1 and 2, each half under a column
     - 71,000 and 71,400
   * - band east, under the east column
     - 272,000
     - pad channel 3
     - 68,600
   * - band's north edge and spine's south end
     - shared with the band and the spine
     - register file and port, with the configuration of every pad
     - 153,600
   * - spine
     - 504,900
     - slot tagger, permit unit, hit queues and merger, set control, frame
       drain and readout
     - 31,300, 34,100, 93,200, 10,800, 19,200
   * - four lane channels
     - 56,600 each
     - one bank lane each, its tie-offs, leaves and island
     - about 35,000 each

Pads 0 and 3, whose pins lie under the west and east columns, take the band's
corners and cannot rise into the spine. Pads 1 and 2, whose pins lie under the
columns' inner edges, take the band's centre, and the register file's
configuration of the pads fills the band's north edge and the spine's south
end, beside the units already in the spine.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is the base's (*Power grid*). Its TopMetal1 straps keep their pitch
from the core's edge, 28 a net across the smaller core, and the chip's
TopMetal2 straps, 300 um apart, cross them at 161.34, 461.34, 761.34 and
1,061.34 um, where the drop analysis feeds them (112 feed points a net,
``signoff/power_sources_compact.toml``, written by ``make VARIANT=compact
power_sources``). The spare islands follow the base's rules on the 150 um grid
and along every channel, and every island must keep a free leaf load of
``core_clk`` within 400 um (*Spare cells of release 2.0*).

Memory keep-outs
~~~~~~~~~~~~~~~~

The keep-outs are the base's, drawn as four strips around each macro rather
than one box over it, because the macro placer adds the area of a blockage
over a macro to the macro's own and then finds no room for the cells in this
outline (MPL-0065).

Flow settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build in this outline (compact-1 in the run records) failed four
sign-off checks, and three settings of ``flow/compact.mk``, each off for the
base, answer them. Setup is repaired to 0.3 ns, since a path through the hit
merger in the denser spine missed by 0.07 ns at the base's 0.2 ns. A clock net
that drives no buffer and whose loads lie more than 200 um apart across the
rows is split at its widest gap, and its far loads go to a copy of the driver
on the driver's own input net, which keeps their arrival level with the
tree. The tree builder had hung loads of two lane channels on one leaf across
the macros, whose clock pins then saw 178.6 ps of slew at the typical corner,
against sign-off's 150 ps. A delay cell (``sg13g2_dlygate4sd3_1``) goes in
front of every ``scan_out`` buffer, because no repair times the shift paths
at the ports and one chain's last register sat close enough to its pin to
miss the output hold by 0.1 ns.

The rebuild of release 2.2 adds five settings, each off for the base as well.
The tree builder's delay buffers are taken out wherever every sink below them
still arrives no earlier than the tree's earliest sink (``TREE_TRIM``). The
builder pads the branches to the latest that it estimates, and in this
outline the padded branches came out up to 0.35 ns past the ones it left
unpadded, which put the tree's mean 0.2 ns later than the base's. The
front-end branch follows the tree's mean instead of its latest sink, at most
0.10 ns ahead of it (``FRONT_END_LEAD_NS``), since each 0.1 ns of lead costs
about 0.04 ns of DAC output hold in shift at the fast corner. The split of a
clock net is kept to nets that a memory parts. The scan ports' hops get
shift's hold budget at the tree stage and are repaired there to 0.15 ns at
the fast corner (``SHIFT_HOLD_MARGIN``). The repair after global routing
leaves the nets from the DAC registers to their pins alone
(``DAC_OUTPUTS_HELD``).

Figures expected at each stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the derivative's build of release 2.3
(compact-6), and of its first build (compact-1) where compact-6 did not
report the stage. A later build should come within a few tens of
picoseconds of them and should show no overflow at any stage.

.. list-table::
   :header-rows: 1

   * - stage
     - expected
   * - floorplan
     - 65.5% utilization; die 2,828,664 um² at 1.598:1
   * - placement, ideal clocks (compact-1)
     - setup +0.50 ns; region densities 0.47 (band west), 0.63 (band
       centre), 0.49 (band east), 0.54 (spine), 0.51 to 0.54 (lane channels);
       no overflow in a global route without a tree
   * - clock tree
     - 49 of the builder's delay buffers taken out in three rounds; sinks
       1.620 to 2.106 ns estimated, mean 1.946 ns; front-end branch 1.876 ns
       (0.069 ns before the mean); setup +0.211 ns; DAC outputs +0.216 ns at
       the slow corner and +0.125 ns in shift hold at the fast corner
   * - global route
     - no overflow, Metal2 and Metal3 at about 55% and 52%
   * - detailed route
     - about 13,800 violations after the first pass, none after the last
   * - final layout
     - 0.879 mm² of cells; insertion 2.088 ns and skew 0.451 ns; DAC outputs
       +0.262 ns in the front-end report and +0.234 ns in sign-off; drop
       0.12%; power 35.45 mW

