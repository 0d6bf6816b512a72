Loss processor interface
========================

The loss processor connects to the analog front end on its south edge, to the
machine timing and the protection system on its west edge, to the readout
serializer and the register bus on its north edge, and to the tester on its
east edge. Every input except the clocks, the resets and ``readout_ready`` is
captured by a register within 100 um of its pin, and every output leaves a
register through one buffer. The internal behaviour is given in the
specification (*Loss processor specification*).

Ports
-----

The delays are the ``-max`` input and output delays of the constraints, and
every ``-min`` delay is 0.0 ns. The front-end delays count from ``core_clk``
at the block's pin. The other delays count from the mean clock arrival at the
registers. Every input is driven by an ``sg13g2_buf_4`` and every output is
loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - delay (func)
     - meaning
   * - ``core_clk``
     - in
     - 1
     - south, centre
     -
     -
     - core clock, 120 MHz in ``func``, 25 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - south, centre
     - async
     -
     - core reset, active low
   * - ``adc_sample``
     - in
     - 40
     - south
     - ``core_clk``
     - 5.4 ns at the pin
     - one 10-bit sample a cycle from each pad
   * - ``dac_baseline``
     - out
     - 32
     - south
     - ``core_clk``
     - 5.4 ns at the pin
     - 8-bit baseline correction code of each pad
   * - ``turn_marker``
     - in
     - 1
     - west, south third
     - ``core_clk``
     - 3.7 ns
     - high with the sample of slot 0, phase 0
   * - ``injection_flag``
     - in
     - 1
     - west, south third
     - ``core_clk``
     - 3.7 ns
     - high with the samples of injection slots
   * - ``beam_permit``
     - out
     - 1
     - west, south third
     - ``core_clk``
     - 3.3 ns
     - high while the beam is permitted
   * - ``injection_inhibit``
     - out
     - 1
     - west, south third
     - ``core_clk``
     - 3.3 ns
     - high while injection is inhibited
   * - ``readout_data``
     - out
     - 64
     - north, centre
     - ``core_clk``
     - 4.2 ns
     - frame word
   * - ``readout_valid``
     - out
     - 1
     - north, centre
     - ``core_clk``
     - 4.2 ns
     - ``readout_data`` holds a word
   * - ``readout_ready``
     - in
     - 1
     - north, centre
     - ``core_clk``
     - 4.2 ns
     - the serializer takes a word at this edge
   * - ``reg_clk``
     - in
     - 1
     - north, centre
     -
     -
     - register clock, 25 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north, centre
     - async
     -
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - north, centre
     - ``reg_clk``
     - 18 ns
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - north, centre
     - ``reg_clk``
     - 18 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - north, centre
     - ``reg_clk``
     - 18 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north, centre
     - ``reg_clk``
     - 18 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north, centre
     - ``reg_clk``
     - 18 ns
     - access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - north, centre
     - ``reg_clk``
     - 18 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_enable``
     - in
     - 1
     - east, south third
     - both
     - 16 ns in ``shift``
     - shift the scan chains, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - east, south third
     - static
     -
     - scan test, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - east, south third
     - both
     - 16 ns in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - east, south third
     - both
     - 16 ns in ``shift``
     - chain outputs

Edges *e*\ :sub:`n` below are rising edges of ``core_clk``. The edge at which
the input register captures sample *n* is *e*\ :sub:`n`, and *e*\ :sub:`n` + *k*
is the *k*-th edge after it. Outputs of the core domain change only at
``core_clk`` edges, except that core reset changes them asynchronously when it
is asserted.

Front end
---------

Each pad has its own field of ``adc_sample`` and ``dac_baseline``.

.. list-table::
   :header-rows: 1

   * - pad
     - ``adc_sample``
     - ``dac_baseline``
   * - 0
     - 9:0
     - 7:0
   * - 1
     - 19:10
     - 15:8
   * - 2
     - 29:20
     - 23:16
   * - 3
     - 39:30
     - 31:24

Pad *p* occupies ``adc_sample[10p+9:10p]`` and ``dac_baseline[8p+7:8p]``, and
its pins are grouped below its own channel, pad 0 at the west. A sample is
unsigned (0 to 1,023), and a pulse raises it above the baseline. The front end
presents a new sample of every pad at every ``core_clk`` edge, at most 5.4 ns
after the edge at the block's pin.

The DAC code is ``acc[15:8]`` of the pad's baseline accumulator, so one code
step is four ADC codes. The learning step of sample *m* is in the accumulator
(and in the ``BASELINE`` register) from edge *e*\ :sub:`m` + 10, and on
``dac_baseline`` from edge *e*\ :sub:`m` + 11. The code is valid at the pins
5.4 ns before the next edge at the block's pin. It is 0 during core reset.

Machine timing and protection
-----------------------------

``turn_marker`` and ``injection_flag`` are captured at the same edge as
``adc_sample``, so they belong to the same sample *n*. Every sample captured
with ``turn_marker`` high is a turn marker, and once the counter runs the
marker's sample is slot 0, phase 0 of a turn (see *Turn markers*). In normal
use the marker is high for exactly one sample every 6,144
samples (one turn, 51.2 us). The injection bit of a slot is the OR of
``injection_flag`` over the three samples that the slot counter gives the
slot. ``SAMPLE_OFFSET`` of each pad is the delay in samples from the bunch
crossing, as the marker and the slot phase place it, to the peak sample of
that pad.

``beam_permit`` is low and ``injection_inhibit`` is high from the assertion of
core reset until the first re-arm, and after every trip until the next
effective re-arm. A hit that takes a sum over its limit changes the outputs at
edge *e*\ :sub:`p+1` + 11, where *p* is its peak and *p* + 1 the sample that
completes it. A write of 1 to ``PERMIT_ARM`` bit 0 at access edge *W* reaches
the permit latch at *W* + 1 and the pins at *W* + 2. The hits of pads masked in
``PERMIT_PAD_MASK`` take no part in the sums, and reach the histograms and
``HIT_COUNT`` as before (see *Pad mask* in the specification).

Readout stream
--------------

The readout stream is a valid/ready interface on ``core_clk``. A word is
transferred at every rising edge at which ``readout_valid`` and
``readout_ready`` are both high. ``readout_valid`` and ``readout_data`` leave
registers, and ``readout_valid`` does not depend on ``readout_ready`` in the
same cycle. Once ``readout_valid`` is high it stays high, and ``readout_data``
stays unchanged, until the word is transferred. ``readout_ready`` may change
at any edge. It drives the load enable of the two-entry output stage directly,
so a word is never lost or repeated whatever the ready pattern.

A frame is one header word followed by 2,048 records, one per slot in slot
order (slot *s* is word *s* + 1), 2,049 words in all. Without back-pressure a
frame takes 2,049 cycles, a third of a turn. Frames come out in frame number
order.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 63:56
     - 0xA5
   * - 55:40
     - frame number, 0 for the first frame after core reset, counting up
       and wrapping after 65,535
   * - 39:24
     - turns acquired in the frame, saturating at 65,535
   * - 23
     - overrun flag, set when the frame was extended because the other set
       was not drained
   * - 22:0
     - zero

.. list-table::
   :header-rows: 1

   * - record bits
     - field
     - saturates at
   * - 15:0
     - hits in the slot, all pads, all turns of the frame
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

A frame holds every tagged hit of the turns it acquired, except those lost
at a full hit queue. The header mark alone cannot find a frame, because bits
63:56 of a record can also hold 0xA5. The receiver counts 2,049 words from the
first word after core reset.

Register port
-------------

The register port is a four-phase request/acknowledge interface on
``reg_clk``. The requester drives ``reg_addr``, ``reg_write`` and
``reg_wdata``, raises ``reg_req`` and holds all four stable until it sees
``reg_ack`` high. It then drops ``reg_req``, and may start the next access once
``reg_ack`` is low again. ``reg_ack`` and ``reg_rdata`` leave ``reg_clk``
registers. ``reg_rdata`` holds the read data from the edge at which ``reg_ack``
rises until the next access completes. After a write its value is not
specified.

The table gives the phases of one access. *R*\ :sub:`0` is the ``reg_clk``
edge that captures ``reg_req`` high, and *D*\ :sub:`0` the edge that captures
it low again. Synchronizer delays can add one cycle of the receiving clock
where a table entry gives a range.

.. list-table::
   :header-rows: 1

   * - phase
     - domain
     - event
     - edge
   * - request
     - ``reg_clk``
     - ``reg_req`` captured, address, write flag and write data held
     - *R*\ :sub:`0`
   * -
     - ``core_clk``
     - request through the two-stage synchronizer, address decoded
     - second and third ``core_clk`` edges after *R*\ :sub:`0`
   * - access
     - ``core_clk``
     - register read or written, read data held, ``access_ack`` raised
     - fourth or fifth ``core_clk`` edge after *R*\ :sub:`0`
       (25 to 42 ns), and after core reset not before the sixth
       ``core_clk`` edge (see *Resets*)
   * - acknowledge
     - ``reg_clk``
     - ``access_ack`` through the two-stage synchronizer
     - *R*\ :sub:`1`, *R*\ :sub:`2`
   * -
     - ``reg_clk``
     - read data captured in ``reg_rdata``, ``reg_ack`` rises
     - *R*\ :sub:`3` (*R*\ :sub:`4` at most)
   * - release
     - ``reg_clk``
     - ``reg_req`` low captured
     - *D*\ :sub:`0`
   * -
     - ``core_clk``
     - request low through the synchronizer, ``access_ack`` dropped
     - third or fourth ``core_clk`` edge after *D*\ :sub:`0`
   * -
     - ``reg_clk``
     - ``reg_ack`` falls
     - *D*\ :sub:`3` (*D*\ :sub:`4` at most)

With a requester that answers ``reg_ack`` at the next edge, an access takes
eight ``reg_clk`` cycles (320 ns), and two access edges in the core are at
least 36 ``core_clk`` cycles apart. The core carries out each request exactly
once. While the reg side is idle and out of reset, the held address and data
registers load every cycle. They have no reset, so a reset of either domain
cannot change them under the core's sample.

Registers
---------

Addresses are word addresses on ``reg_addr``, and data is 32 bits. Unmapped
addresses read 0. Writes to read-only or unmapped addresses are ignored, and so
are bits outside a register's field, which read 0. Counters marked saturating
stop at their largest value. The SRAMs are not reachable from the register
port.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x424C4D01
     - block identifier
   * - 0x001
     - ``STATUS``
     - RO
     - 5:0
     -
     - live state, see below
   * - 0x002
     - ``PERMIT_ARM``
     - WO
     - 0
     -
     - write 1 to re-arm the permit outputs, reads 0
   * - 0x003
     - ``FRAME_TURNS``
     - RW
     - 11:0
     - 0
     - N − 1, turns per frame (N = 1 to 4,096)
   * - 0x004
     - ``GAP_FIRST``
     - RW
     - 10:0
     - 1
     - first gap slot
   * - 0x005
     - ``GAP_LAST``
     - RW
     - 10:0
     - 0
     - last gap slot, no gap slot when first > last
   * - 0x006
     - ``CLASS_THRESHOLD_1``
     - RW
     - 11:0
     - 0x040
     - amplitude at or above it counts one class step
   * - 0x007
     - ``CLASS_THRESHOLD_2``
     - RW
     - 11:0
     - 0x100
     - as above
   * - 0x008
     - ``CLASS_THRESHOLD_3``
     - RW
     - 11:0
     - 0x400
     - as above
   * - 0x009
     - ``GAP_LIMIT_TURN``
     - RW
     - 23:0
     - 0xFFFFFF
     - one-turn gap sum limit, trip when the sum is greater
   * - 0x00A
     - ``GAP_LIMIT_WINDOW``
     - RW
     - 23:0
     - 0xFFFFFF
     - 256-turn gap sum limit
   * - 0x00B
     - ``INJ_LIMIT_TURN``
     - RW
     - 23:0
     - 0xFFFFFF
     - one-turn injection sum limit
   * - 0x00C
     - ``INJ_LIMIT_WINDOW``
     - RW
     - 23:0
     - 0xFFFFFF
     - 256-turn injection sum limit
   * - 0x00D
     - ``PERMIT_PAD_MASK``
     - RW
     - 3:0
     - 0
     - bit k set to 1 leaves pad k out of the four permit sums (from
       release 1.3, unmapped before)
   * - 0x010
     - ``MARKER_ERRORS``
     - RO
     - 15:0
     - 0
     - misplaced turn markers, saturating
   * - 0x011
     - ``OVERRUN_COUNT``
     - RO
     - 15:0
     - 0
     - turns added to a frame because the other set was not drained,
       saturating
   * - 0x012
     - ``FRAME_NUMBER``
     - RO
     - 15:0
     - 0
     - number of the frame being acquired
   * - 0x013
     - ``QUEUE_OVERFLOWS``
     - RO
     - 15:0
     - 0
     - tagged hits lost at a full hit queue, all pads, saturating
   * - 0x100 + 0x20·k
     - ``HIT_THRESHOLD``
     - RW
     - 11:0
     - 0xFFF
     - peak threshold of pad k, the residual must be greater
   * - 0x101 + 0x20·k
     - ``SAMPLE_OFFSET``
     - RW
     - 3:0
     - 0
     - tag offset of pad k in samples, a write is ignored while
       ``counter_valid`` is 1
   * - 0x102 + 0x20·k
     - ``BASELINE``
     - RO
     - 15:0
     - 0
     - baseline accumulator of pad k, 6 fraction bits
   * - 0x103 + 0x20·k
     - ``HIT_COUNT``
     - RO
     - 31:0
     - 0
     - every peak found on pad k, tagged or not, wrapping
   * - 0x110 + 0x20·k
     - ``TEMPLATE_0``
     - RW
     - 9:0
     - 0
     - lead tap T[0] of pad k, the sample before the shaped peak as a
       fraction of 1,024 of the peak
   * - 0x111 + 0x20·k to 0x11F + 0x20·k
     - ``TEMPLATE_1`` to ``TEMPLATE_15``
     - RW
     - 9:0
     - 0
     - template taps T[1] to T[15] of pad k

Pad k (0 to 3) has its block at 0x100, 0x120, 0x140 and 0x160. The rest of
each block, and 0x180 to 0xFFF, is unmapped.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - name
     - meaning
   * - 0
     - ready
     - the memory clear after core reset is done
   * - 1
     - counter_valid
     - the slot counter has seen its first turn marker
   * - 2
     - beam_permit
     - the ``beam_permit`` output
   * - 3
     - injection_inhibit
     - the ``injection_inhibit`` output
   * - 4
     - armed
     - ``PERMIT_ARM`` has been written with bit 0 set since core reset
   * - 5
     - frame_overrun
     - the frame being acquired has been extended by an overrun

The counters and status bits change at the edges below. *p* is a peak
sample, and *n* the sample of a marker or the first sample of a turn.

.. list-table::
   :header-rows: 1

   * - register or bit
     - changes at
   * - ``HIT_COUNT``
     - *e*\ :sub:`p` + 7, for every peak
   * - ``QUEUE_OVERFLOWS``
     - *e*\ :sub:`p` + 8, the edge that would push the lost hit
   * - ``MARKER_ERRORS``
     - *e*\ :sub:`n` + 1, *n* the misplaced marker
   * - ``STATUS.counter_valid``
     - *e*\ :sub:`n` + 1, *n* the first marker
   * - ``OVERRUN_COUNT``, ``FRAME_NUMBER``, ``STATUS.frame_overrun``
     - *e*\ :sub:`n` + 2, *n* the first sample of the turn
   * - ``STATUS.ready``
     - the 514th ``core_clk`` edge after ``core_rst_n`` rises (see
       *Resets*). A marker captured at that edge or later is the first
       marker.

An access is carried out at one ``core_clk`` edge, the access edge *W*. A write
takes effect at *W*, and the units read their configuration every cycle, so a
value written at *W* is used from the cycle after *W* onward. A read returns
the value held just before *W*. ``PERMIT_ARM`` gives a one-cycle re-arm pulse
for each write with bit 0 set, and a write of 0 does nothing. A write to
``SAMPLE_OFFSET`` while ``counter_valid`` is 1 is ignored. The register keeps
its value, because a tag stage that moved along the timeline would break the
order in which the merger takes slots.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must be held low for at least
160 ns with both clocks running. The length is set by the ``reg_clk`` side.
The assertion of core reset reaches ``reg_ack`` through a two-stage
``reg_clk`` synchronizer and the ``reg_ack`` register, which takes three
``reg_clk`` edges, and four when the first one falls on the change. Four
``reg_clk`` periods are 160 ns, which is also 19 ``core_clk`` periods. A
register-port reset of that length gives the core time to see the request fall
and drop its acknowledge (four ``core_clk`` periods at most) long before the
reg side leaves reset. In ``test_mode`` both synchronizers are bypassed and the
reset ports act directly.

Edges after a reset are counted from its rise at the port. The first edge of
the clock after the rise is the first edge, and a rise that meets an edge can
add one. After core reset the input registers capture from the third
``core_clk`` edge, and *W* is never before the sixth: it is the later of the
sixth ``core_clk`` edge and the access edge that the table of *Register port*
gives from *R*\ :sub:`0`. A request held through core reset, or captured before
the third ``core_clk`` edge, thus has *W* at the sixth, or at the seventh where
the synchronizer adds a cycle to a capture just before the third. After a
register-port reset, a request raised during it or before the fourth
``reg_clk`` edge has *R*\ :sub:`0` at that fourth edge.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - Clears every core register except the held read data. The
       configuration returns to its reset values, the counters and
       ``BASELINE`` to 0, the slot counter becomes invalid, and the frame
       number restarts at 0. ``beam_permit`` falls, ``injection_inhibit``
       rises, ``readout_valid`` falls and ``dac_baseline`` goes to 0, all
       asynchronously. A frame being read out is cut off. ``reg_ack`` is
       cleared on a ``reg_clk`` edge as above, and no request is
       acknowledged until core reset ends. When it ends, the eight macros
       are written with zero in 512 cycles, then ``STATUS.ready`` rises.
       Register accesses are served during the clear.
   * - ``reg_rst_n``
     - Clears the captured request, the ``reg_clk`` synchronizers and
       ``reg_ack``, asynchronously. ``reg_rdata`` keeps its value. The core
       sees the request fall and returns to idle. The configuration, the
       counters, the histograms and every core output are unchanged.

The outcome of a reset in each phase of an access is below. The phases are
those of the table in *Register port*. A withdrawn access has been carried out
at most once, and then with the address and data that the requester held,
because the held registers stop loading as soon as a request is captured or
the register-port reset is asserted.

.. list-table::
   :header-rows: 1

   * - phase
     - register-port reset
     - core reset
   * - idle
     - Nothing is pending. ``reg_req`` is not captured until the reset is
       released, and a request raised during the reset or in the first cycle
       after it is carried out normally once it is captured.
     - Nothing is pending. A request raised during the reset is captured
       and held, and is carried out when the reset ends.
   * - request (before the access edge)
     - The request is withdrawn. The access is carried out if the core had
       already taken the request through its synchronizer, else not. It is
       never acknowledged, and the requester repeats it.
     - The core synchronizer is cleared and the access is not carried out
       during reset. If ``reg_req`` is still high when core reset ends, the
       access is carried out then, on the reset values, and acknowledged.
   * - acknowledge (after the access edge, ``reg_ack`` low)
     - The access has been carried out but is not acknowledged. The core
       drops ``access_ack`` when it sees the request low.
     - The access has been carried out, and the reset then undoes a
       write. ``reg_ack`` either stays low, or rises
       for at least one ``reg_clk`` cycle with the read data of the access
       before the synchronized reset clears it. If it stays low, the
       request is still held and is carried out again when core reset ends.
   * - ``reg_ack`` high, ``reg_req`` high
     - ``reg_ack`` falls. The access is complete.
     - ``reg_ack`` falls at the third ``reg_clk`` edge (the fourth at most)
       after ``core_rst_n`` falls. The access is complete. A request still
       held when core reset ends is carried out again.
   * - release (``reg_req`` low, ``reg_ack`` high)
     - ``reg_ack`` falls and the port is idle.
     - ``access_ack`` is cleared, ``reg_ack`` falls on a ``reg_clk`` edge as
       above, and the port is idle.

Turn markers
------------

The slot counter starts at the first turn marker after ``STATUS.ready`` rises,
which is slot 0 of turn 0. Markers before that are ignored and not counted.
After it, a marker is on time when it comes with the sample at which the
counter would wrap from slot 2,047 phase 2 to slot 0 phase 0. Every other
marker is misplaced. It is counted in ``MARKER_ERRORS`` and restarts the
counter at slot 0 phase 0 with the same sample.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - marker on time
     - One turn starts there, as the wrap alone would start it.
   * - marker early
     - Counted. The turn in progress ends short, the counter restarts at
       slot 0 and a new turn starts, with the next turn number. The slots
       that the short turn did not reach receive no hits for it. The
       short turn counts as a turn for N, for its one-turn sums and for its
       256-turn window.
   * - marker late
     - The counter has already wrapped and started a turn. The late marker
       is counted and starts another turn, so the turn between the wrap and
       the marker is a short turn as above.
   * - marker missing
     - The counter wraps by itself and the turn starts. Nothing is counted.
   * - marker held high for several samples
     - The first sample is a marker as above. Each further sample is a
       misplaced marker, so this is the case of markers less than 64 samples
       apart.
   * - markers less than 64 samples apart
     - Not supported. ``MARKER_ERRORS`` and the slot counter behave as
       above. The turn, set and sums given to hits in and next to the short
       turns are undefined, and so are the one-turn sums of those turns, the
       256-turn sums of their windows and the frames that hold them. The
       register port and the readout handshake keep their rules, and every
       later turn, window and frame is as specified.

Requests that meet
------------------

Where two requests meet on one register, counter, sum, slot or memory, the
outcome is as follows. Unless the table says otherwise, a unit that uses a
value at the edge that changes it sees the value held before that edge.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``PERMIT_ARM`` at *W* while a sum is over its limit
     - The latch takes the re-arm at *W* + 1. An output whose sum is over
       its limit in the compare result that the latch takes at the same
       edge stays tripped, and the other output is re-armed. This includes a
       hit whose trip reaches the latch at *W* + 1
       (*e*\ :sub:`p+1` + 10 = *W* + 1). A hit whose trip reaches the latch
       at *W* + 2 trips the output again one cycle after the re-arm. A
       one-turn sum stays over its limit until its turn closes, and a
       256-turn sum until its window closes.
   * - ``PERMIT_ARM`` written twice
     - Each write is a re-arm.
   * - template tap written while in use
     - The new tap is used from the cycle after *W*. A hit being decided,
       or tracked with an age below 16, may have its tail computed partly
       with the old and partly with the new taps. Software sets
       ``HIT_THRESHOLD`` to 0xFFF before it writes taps. Because access
       edges are at least 36 cycles apart, every tracked hit has aged out by
       the next access.
   * - ``HIT_THRESHOLD`` written while in use
     - A peak reported at *W* + 2 or later (``hit_valid`` at
       *e*\ :sub:`p` + 6) is judged against the new value, and one reported
       at *W* or earlier against the old one. A peak reported at *W* + 1
       may be judged against either. At 0xFFF no peak is found, because a
       residual never exceeds 4,095.
   * - ``GAP_FIRST``, ``GAP_LAST`` or ``CLASS_THRESHOLD_*`` written while
       in use
     - The gap bit and the class are fixed when a hit is tagged, at
       *e*\ :sub:`p` + 7. Tags registered at *W* + 1 or later use the new
       value. Tags already made keep theirs. The two gap registers are
       written by two accesses, and tags made between them use the new value
       of the first register written and the old value of the other.
   * - class thresholds out of order
     - The class is the number of thresholds reached, whatever their order.
   * - ``PERMIT_PAD_MASK`` written while hits arrive
     - The write applies to each hit by the edge at which its tag enters the
       permit unit, whatever its turn, as given in *Pad mask* in the
       specification. No sum is cleared and no output is re-armed.
   * - limit written while in use
     - The compare registered at *W* + 1 uses the new limit, so a limit
       set below the present sum trips the output at *W* + 3. A limit
       raised above the sum does not re-arm a tripped output.
   * - ``FRAME_TURNS`` written while in use
     - The swap test at each turn start uses N as held before the edge that
       starts the turn. When N is set below the turns already acquired, the
       sets swap at the next turn start if the other set is drained.
   * - ``SAMPLE_OFFSET`` written while ``counter_valid`` is 1
     - Ignored.
   * - counter or ``BASELINE`` read in the cycle it changes
     - The read returns the value before the change. The next read shows
       it.
   * - hits of several pads in one cycle
     - The permit unit adds them to their sums in the same cycle. The merger
       joins hits of one slot from every pad in one update.
   * - hit tagged in the cycle its turn closes
     - It counts in its own turn's sums, which a turn closes only after
       every pad has passed its last slot.
   * - hit queue full
     - A tagged hit that finds its queue holding eight entries at the edge
       that would push it is lost, even when an entry is popped at the same
       edge. It is counted in ``QUEUE_OVERFLOWS``, ``HIT_COUNT`` and the
       permit sums, and is missing from the frame.
   * - two updates of one slot back to back
     - The second takes the first one's sum and issues no read. Both are
       counted, and the merger does not stall.
   * - update read on a write cycle of the same macro
     - The read waits while stage W of its lane writes that macro, one cycle
       for each write, and the merger holds. Nothing is lost.
   * - drain and updates on one set
     - Never at the same time. The drain starts only when every pad has
       passed the first slot of the next frame and no update of the set is
       queued or in a lane.
   * - swap due while the other set is not drained
     - The new turn stays in the acquiring set. The frame grows by one
       turn, ``OVERRUN_COUNT`` counts one, and the frame's overrun flag
       and ``STATUS.frame_overrun`` are set. The other set counts as
       drained from the edge at which the output stage takes its last
       record (with ``readout_ready`` high, the edge that transfers word
       2,047), and a turn that starts with sample *n* goes to it only if
       that edge is *e*\ :sub:`n−1` or earlier. No hit is lost.
   * - ``readout_ready`` low in mid-frame
     - The word on ``readout_data`` is held with ``readout_valid`` high,
       and the drain stops once the output stage is full. The frame goes on
       when ready returns, with no word lost or repeated. A stall long
       enough to reach the next swap causes overruns as above.
   * - request pending when core reset ends
     - It is carried out after the release of core reset, on the reset
       values, and acknowledged.
   * - register access during the memory clear
     - Served normally. ``STATUS.ready`` is 0.
