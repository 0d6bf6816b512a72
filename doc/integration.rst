Loss processor integration
==========================

The loss processor is placed on the chip as one flat hard block on IHP
SG13G2, with its eight SRAM macros inside. It is a rectangle with its long
side to the south, where it faces the analog front end. Signals use Metal2 to
Metal5, the block's supply grid ends on TopMetal1, and TopMetal2 belongs to
the chip. The ports and registers are specified in *Loss processor interface*,
and the floorplan, clocking and grid are derived in *Loss processor
specification*. Coordinates below are in um from the south-west corner of the
die, with the block placed in R0.

Outline and orientation
-----------------------

The block must be placed in R0, because every pin group is on the edge that
faces its partner. The core has the size fixed at the RTL freeze. The figures
of the outline, the pins and the supply grid were read from the final
database of route-18 (release 2.3), and they are equal to those of route-15
(release 2.0) and of releases 1.1 to 1.3.

.. list-table::
   :header-rows: 1

   * - item
     - size or position
   * - die
     - 2,368.32 × 1,493.10 um (1.586:1, 3.536 mm²)
   * - core
     - 2,348.16 × 1,470.42 um, from (10.08, 11.34) to (2,358.24, 1,481.76)
   * - west macro column
     - x = 10.08 to 794.56, y = 487.62 to 1,480.32
   * - east macro column
     - x = 1,573.44 to 2,357.92, y = 487.62 to 1,480.32
   * - spine
     - x = 794.56 to 1,573.44 (778.88 um), from the south band to the north
       edge
   * - south band
     - y = 11.34 to 487.62 (476.28 um) across the full width

Each column holds two lanes of two macros. The two macros of a lane face
each other across a channel of 111.06 um, which holds the pins of both and
the lane's logic.

.. list-table::
   :header-rows: 1

   * - y (um)
     - west column
     - east column
     - orientation
   * - 1,288.98 to 1,480.32
     - ``bank_a1``
     - ``bank_a3``
     - R0
   * - 1,177.92 to 1,288.98
     - lane 1 channel
     - lane 3 channel
     -
   * - 986.58 to 1,177.92
     - ``bank_b1``
     - ``bank_b3``
     - MX
   * - 790.02 to 981.36
     - ``bank_a0``
     - ``bank_a2``
     - R0
   * - 678.96 to 790.02
     - lane 0 channel
     - lane 2 channel
     -
   * - 487.62 to 678.96
     - ``bank_b0``
     - ``bank_b2``
     - MX

In route-18 the sample and DAC registers of each pad channel and their port
buffers are placed over the channel's own pins, in the rows below y = 33 um.
The rest of each channel lies in pad order from west to east. The channels
of pads 1 and 2 sit in the south band just north of their pins. Those of pads
0 and 3 lie further north and are drawn toward the centre, and 74 of the 339
other registers of pad 0 sit at the foot of the spine, up to y = 565 um. The
table gives cell centres, and for the rest of a channel the span from the 10th
to the 90th percentile of its other registers, which count the flip-flops, the
clock gates and the tie cells of the flip-flops. The figures come from
``make pad_channels`` (``scripts/report_pad_channels.tcl``) on route-18.

.. list-table::
   :header-rows: 1

   * - channel
     - pins (x, um)
     - front-end registers and port buffers (x, um)
     - rest of the channel (um)
   * - pad 0
     - 214.56 to 377.76
     - 220.8 to 380.4
     - x = 443 to 953, y = 327 to 520
   * - pad 1
     - 806.40 to 969.60
     - 805.0 to 970.8
     - x = 728 to 1,050, y = 66 to 232
   * - pad 2
     - 1,398.72 to 1,561.92
     - 1,399.7 to 1,563.6
     - x = 1,493 to 1,783, y = 74 to 271
   * - pad 3
     - 1,990.56 to 2,153.76
     - 1,991.5 to 2,155.0
     - x = 1,588 to 2,016, y = 304 to 459

The spine holds the slot tagger, the permit unit and the register file toward
its south end, the hit queues and merger in the middle, and the readout stage
and the register port toward the north pins.

Pins
----

Every signal pin sits on the die edge. Pins on the north and south edges are
0.2 um wide and 1.0 um deep on Metal2, and those on the west and east edges
are 1.0 × 0.2 um on Metal3. The span gives the centres of the first and last
pin of a group, read from the route-18 database. Within a bus the bits rise
from west to east, or from south to north.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - layer
     - pins
     - span along the edge (um)
     - pitch (um)
   * - south
     - pad 0: ``adc_sample[9:0]``, then ``dac_baseline[7:0]``
     - Metal2
     - 18
     - x = 214.56 to 377.76
     - 9.6
   * - south
     - pad 1: ``adc_sample[19:10]``, then ``dac_baseline[15:8]``
     - Metal2
     - 18
     - x = 806.40 to 969.60
     - 9.6
   * - south
     - pad 2: ``adc_sample[29:20]``, then ``dac_baseline[23:16]``
     - Metal2
     - 18
     - x = 1,398.72 to 1,561.92
     - 9.6
   * - south
     - pad 3: ``adc_sample[39:30]``, then ``dac_baseline[31:24]``
     - Metal2
     - 18
     - x = 1,990.56 to 2,153.76
     - 9.6
   * - south
     - ``core_clk``, ``core_rst_n``
     - Metal2
     - 2
     - x = 1,179.36 and 1,188.96
     - 9.6
   * - west
     - ``turn_marker``, ``injection_flag``, ``beam_permit``,
       ``injection_inhibit``
     - Metal3
     - 4
     - y = 234.36 to 263.34
     - 9.66
   * - north
     - ``readout_data[63:0]``
     - Metal2
     - 64
     - x = 833.76 to 1,136.16
     - 4.8
   * - north
     - ``readout_valid``, ``readout_ready``, ``reg_clk``, ``reg_rst_n``,
       ``reg_req``, ``reg_write``
     - Metal2
     - 6
     - x = 1,140.96 to 1,164.96
     - 4.8
   * - north
     - ``reg_addr[11:0]``
     - Metal2
     - 12
     - x = 1,169.76 to 1,222.56
     - 4.8
   * - north
     - ``reg_wdata[31:0]``
     - Metal2
     - 32
     - x = 1,227.36 to 1,376.16
     - 4.8
   * - north
     - ``reg_ack``
     - Metal2
     - 1
     - x = 1,380.96
     -
   * - north
     - ``reg_rdata[31:0]``
     - Metal2
     - 32
     - x = 1,385.76 to 1,534.56
     - 4.8
   * - east
     - ``scan_enable``, ``test_mode``, then ``scan_in[i]`` and
       ``scan_out[i]`` in pairs for i = 0 to 7
     - Metal3
     - 18
     - y = 167.16 to 330.54
     - 9.24 to 9.66

The 243 signal pins are all of the block's signal ports. Each input is timed
as driven by an ``sg13g2_buf_4`` and each output as loaded with 20 fF.

Supply
------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run
south to north over the whole core, macros included. The macros' ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the block. The positions are those
of route-18.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - centres (x, um)
     - extent (y, um)
   * - ``VDD``
     - 31
     - 2.2 um
     - 61.48 + 75.6·k for k = 0 to 30 (61.48 to 2,329.48)
     - 11.12 to 1,481.98, and to 1,482.39 for the ten straps from
       x = 817.48 to 1,497.88
   * - ``VSS``
     - 31
     - 2.2 um
     - 23.68 + 75.6·k for k = 0 to 30 (23.68 to 2,291.68)
     - 10.71 to 1,481.98

The chip's TopMetal2 straps run west to east over the block and connect
through TopVia2 at every crossing with a TopMetal1 strap of their own net.
The block was analysed with each net fed where such straps cross every one of
its TopMetal1 straps, every 300 um at y = 161.34, 461.34, 761.34, 1,061.34
and 1,361.34, which gives 155 feed points a net. The chip's straps must be at
least that dense. Wider spacing moves the feed points apart and raises the
block's share of the drop, which must then be analysed again.

With those feed points and the workload's power of 36.19 mW, sign-off read a
worst static drop of 1.00 mV on ``VDD`` and 0.83 mV on ``VSS`` (signoff-20 on
route-18, release 2.3), which is 0.08% of the 1.2 V typical supply. The
specification's limit of 2% per rail covers the whole path from the chip's
supply pads to the block's cells, because the drops of the levels add. The
chip's pads, package and TopMetal2 grid may therefore drop at most the
remaining 1.92% (23.0 mV) up to the feed points.

The chip's TopMetal2 lines must keep rule TM2.bR of the SG13G2 layout rules
(section 5.25, TopMetal2). Two TopMetal2 lines of which at least one is wider
than 5.0 um, and which run side by side for more than 50.0 um, must be at
least 5.0 um apart, in straps and rings alike. Straps across the block run
side by side for its full width, and every neighbouring pair with a strap
wider than 5.0 um is held to 5.0 um. The kit's DRC deck checks the rule among
its recommended rules, which a chip DRC run must keep enabled. The block
draws nothing on TopMetal2 (the project's own TopMetal2 check on route-18
finds no shape in any TopMetal2 datatype), and all of TopMetal2 over the
outline is the chip's.

Clocks
------

``core_clk`` enters at the south centre. A root buffer
(``core_clk_root_buffer18211``, ``sg13g2_buf_16``) sits at the pin and drives
the main tree, whose trunk runs north up the spine, and two early branches,
one for the front-end registers and one for the eight SRAM clock pins. The
front-end branch starts with three delay cells (two ``sg13g2_buf_2`` and a
``sg13g2_dlygate4sd3_1``) and reaches the 40 ADC and 32 DAC registers through
five buffer levels. ``reg_clk`` enters at the north centre through its own
root buffer (``reg_clk_root_buffer18212``) and reaches the 78 registers of the
``reg_clk`` domain. It is asynchronous to ``core_clk``, and the chip does not
balance the two.

The project's own clock check on the build of release 2.3 (run route-18)
gave the figures below, at the slow corner with the late derate and
extracted parasitics. The spare flip-flops are not clocked and are no sinks.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - count
     - insertion delay (ns)
   * - registers
     - 4,950
     - 1.655 to 2.130, mean 1.919
   * - front-end registers
     - 72
     - 1.927 to 1.955
   * - SRAM clock pins
     - 8
     - 1.776 to 1.880
   * - all sinks
     - 5,030
     - 1.655 to 2.130, mean 1.919, skew 0.475
   * - clock gates (inputs of gated branches, not sinks)
     - 182
     - 0.945 to 1.575, mean 1.412

The table counts, as the sign-off does, from the input of the
``sg13g2_buf_4`` that the constraints put at the pin, whose delay into the
pin net is 0.053 ns at this corner. When the chip balances its own
``core_clk`` tree, the block's pin is a sink with about 1.87 ns of internal
insertion delay from the pin (2.078 ns at most, as the slow model gives it).
The delays of the machine-timing, protection and readout ports count from
the mean arrival at the block's registers. Their budgets in the interface
description therefore hold for a chip register clocked about 1.87 ns after
the block's pin, and a chip register clocked earlier or later shifts them by the
difference. The front-end delays count from the pin itself.
The chip only has to keep the clock of the ADC and DAC latches aligned with
the edge at the block's pin, and any skew between them counts against the
front end's share of the budget.

Front-end timing
----------------

The functional constraints give ``adc_sample`` and ``dac_baseline`` a maximum
delay of 5.4 ns and a minimum of 0.0 ns against ``core_clk`` at the block's
pin, with 0.25 ns of setup and 0.05 ns of hold uncertainty. The block keeps
8.333 − 5.4 − 0.25 = 2.683 ns for the launch latency, the DAC register and
its output buffer. The ADC data may change at the clock edge at the pin,
because the input paths are padded to hold at the fast corner.

The figures are from the front-end report of route-18 (release 2.3, built
from an empty folder), which lists every bit, with extracted parasitics and
the grade's derates.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - ``adc_sample`` setup slack, worst
     - +1.159 ns (``adc_sample[2]``)
     - +2.165 ns
   * - ``adc_sample`` hold slack, worst
     - +0.517 ns
     - +0.208 ns (``adc_sample[14]``)
   * - ``dac_baseline`` setup slack, worst
     - +0.170 ns (``dac_baseline[14]``)
     - +1.635 ns
   * - ``dac_baseline`` hold slack, worst
     - +2.052 ns
     - +0.870 ns (``dac_baseline[17]``)
   * - ``dac_baseline`` change after the clock edge at the pin
     - 2.513 ns, latest
     - 0.920 ns, earliest

A DAC code is therefore stable at the pins from 2.513 ns after an edge at the
pin until at least 0.920 ns after the next one. The block's worst functional
setup path is also that of a DAC bit, ``dac_baseline[14]`` at +0.143 ns in
signoff-20, which takes 12% more wire capacitance at the slow corner than the
flow's extraction. The front-end registers sit about 0.1 ns later on the tree
than in release 1.3 (1.94 ns in route-18 against 1.81 ns in eco-2), which
takes the DAC outputs' slack from +0.270 ns (eco-2) to +0.170 ns.

Frequency headroom
------------------

The block is signed off at 8.333 ns only (*Frequency headroom* in the
specification). The table gives the worst setup slack of each path class at
that period and the shortest period the class allows, at the slow corner with
the grade's derates and clock uncertainty, and the worst hold slack at the
fast corner. It was made by ``make headroom`` (``scripts/report_headroom.tcl``
with the classes of ``scripts/headroom_classes.txt``, timer only, extracted
parasitics and the functional constraints) on route-18.

Between registers, at the ports with a fixed budget and on the crossings,
whose bound is one ``core_clk`` period, the shortest period is the period less
the slack. The front-end budgets are 65% of the period, so the ADC and DAC
classes allow 8.333 − S × 8.333 / 2.933 ns for a slack S. Hold does not depend
on the period.

.. list-table::
   :header-rows: 1

   * - class
     - start and end points
     - setup slack at 8.333 ns
     - shortest period
     - hold slack, fast corner
   * - SRAM read into stage D
     - macro clock pins to the lanes' read data registers
     - +0.299 ns
     - 8.03 ns
     - +2.111 ns
   * - lane stage A
     - every path into the lanes' sum registers
     - +0.676 ns
     - 7.66 ns
     - +0.251 ns
   * - resolver multipliers
     - pad-channel registers to the tail and lead products
     - +1.023 ns
     - 7.31 ns
     - +0.386 ns
   * - template to multiplier
     - template and lead-tap registers to the products
     - +1.059 ns
     - 7.27 ns
     - +0.508 ns
   * - hit counters
     - every path into the ``HIT_COUNT`` registers
     - +1.068 ns
     - 7.27 ns
     - +0.236 ns
   * - DAC outputs
     - every path to ``dac_baseline``
     - +0.170 ns
     - 7.85 ns (8.16 ns with 5.4 ns fixed)
     - +0.870 ns
   * - ADC inputs
     - every path from ``adc_sample``
     - +1.159 ns
     - 5.04 ns
     - +0.208 ns
   * - readout
     - to ``readout_data`` and ``readout_valid``, from ``readout_ready``
     - +1.923 ns
     - 6.41 ns
     - +0.178 ns
   * - permit
     - to ``beam_permit`` and ``injection_inhibit``
     - +3.246 ns
     - 5.09 ns
     - +0.426 ns
   * - machine timing inputs
     - from ``turn_marker`` and ``injection_flag``
     - +3.095 ns
     - 5.24 ns
     - +0.194 ns
   * - register-port crossings
     - the five bounded crossings between ``reg_clk`` and ``core_clk``
     - +4.303 ns
     - 4.03 ns
     - no hold check

The SRAM read therefore sets the block's shortest period at 8.03 ns, with the
DAC outputs next. The headroom report names the worst path of each class.

Resets
------

Both resets are active low. They are asserted asynchronously and released
through a two-stage synchronizer in their own clock domain. The chip's reset
generator therefore needs no timing relation to either clock.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - clock domain
     - minimum length
   * - ``core_rst_n``
     - south centre
     - ``core_clk``
     - 160 ns (19 ``core_clk`` periods)
   * - ``reg_rst_n``
     - north centre
     - ``reg_clk``
     - 160 ns (4 ``reg_clk`` periods)

Each reset must be held low for at least 160 ns with both clocks running. The
resets may be asserted together or apart. The outcome of a reset of one
domain alone, also in the middle of a register access, is given in *Loss
processor interface*, section *Resets*. From the assertion of core reset
until the first re-arm, ``beam_permit`` is low and ``injection_inhibit`` is
high.

After core reset is released, the eight macros are cleared in 512
``core_clk`` cycles (4.27 us), and then ``STATUS.ready`` rises. Software then
writes the sample offsets, which must be set before the first turn marker
makes the slot counter valid, because later writes are ignored. It writes the
templates while ``HIT_THRESHOLD`` still holds its reset value of 0xFFF, then
the class thresholds, the gap range, the limits and ``FRAME_TURNS``, and the
hit thresholds last. A write of 1 to ``PERMIT_ARM`` then raises
``beam_permit`` and lowers ``injection_inhibit``.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_enable``
     - 0
     - 1
     - 0
   * - ``core_clk``
     - 120 MHz
     - 25 MHz, tester clock
     - one tester pulse, in a capture cycle of its own
   * - ``reg_clk``
     - 25 MHz, asynchronous
     - the same tester clock, in phase
     - one tester pulse, in a capture cycle of its own

The block is timed in functional use with ``test_mode`` and ``scan_enable``
held at 0, and the chip must hold them there. In shift every scan port has
16 ns of input and output delay. In ``test_mode`` the reset ports act directly
on the registers, bypassing the synchronizers, and the tester holds them high
while shifting. ``test_mode`` also holds ``A_MEN`` of every macro low, so scan
does not test the memory arrays, and the macros' BIST ports are tied off in
the block. Clock gates are open while ``scan_enable`` or ``test_mode`` is
high.

Capture must pulse ``core_clk`` and ``reg_clk`` in separate capture cycles,
never both in one. Both constraint modes remove the hold check of every
crossing between the two clocks, and in capture the functional data pins of
those crossings are live, while the ``reg_clk`` registers see their edge
earlier than the ``core_clk`` registers. Within each clock, capture has the
hold timing of ``func``.

There are eight chains from ``scan_in[i]`` to ``scan_out[i]``. The lengths
below were traced in the final database of release 2.3 (run route-18). The
spare flip-flops are in no chain, and every chain ends on a register with an
asynchronous reset, so every ``scan_out`` is known after reset in functional
mode. The order of every chain is in the netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - scan cells
     - last cell
   * - 0, 1, 2
     - 638 each
     - ``g_pad[1]`` registers
   * - 3
     - 637
     - ``u_core_reset_sync.stage2``
   * - 4
     - 637, of which the last 78 are the ``reg_clk`` registers
     - ``u_register_port.request``
   * - 5, 6, 7
     - 637 each
     - ``g_pad[2]`` and ``g_pad[3]`` registers

Chain 4 passes from its ``core_clk`` cells into the ``reg_clk`` segment
through the lockup latch ``scan_lockup_4`` (``sg13g2_dllrq_1``), the only latch
in the block. No chain ends on the first stage of a synchronizer, and chain 3
ends on the second stage of the core reset synchronizer.

Register port
-------------

The register port is a four-phase request and acknowledge interface on
``reg_clk``, with a 12-bit word address and 32-bit data. The requester drives
``reg_addr``, ``reg_write`` and ``reg_wdata``, raises ``reg_req`` and holds all
four stable until ``reg_ack`` rises. It then drops ``reg_req``, and starts the
next access only once ``reg_ack`` is low again. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. The inputs and outputs have 18 ns of delay
each way against the mean ``reg_clk`` arrival at the block's registers. An
access takes eight ``reg_clk`` cycles with a requester that answers at the next
edge. The phases, the register map and the outcome of requests that meet are
given in *Loss processor interface*, sections *Register port*, *Registers* and
*Requests that meet*.

From release 1.3 the register map has ``PERMIT_PAD_MASK`` at word address
0x00D (bits 3:0, reset 0). A pad whose bit is 1 is left out of the four
permit sums, and its hits still reach the histograms, ``HIT_COUNT`` and the
readout. Software finds the field by writing 0xF and reading it back, since
release 1.2 and earlier read 0 at that address. Release 1.3 made the change
in metal on the spare cells of release 1.2, and release 2.0 has it in the RTL.

Decap cells
-----------

The fill step places the kit's decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) in every row gap wide enough, and plain fill cells in the
rest. They are thin-oxide MOS capacitors between ``VDD`` and ``VSS``. The kit
gives no capacitance for them, so they were simulated from their netlists with
the typical MOS models at 1.2 V and 27 °C, which gives 35.5 fF for
``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``. The layout of
release 2.3 (route-18) holds 87,624 and 9,562 of them, about 3.3 nF, at a
leakage of about 73 uW at the typical corner (signoff-20). They are placed
after routing, and the kit's DRC deck found no marker on route-18 in
signoff-20. The chip adds its own decoupling outside the block.

Changes in metal
----------------

A late change to the block is made in metal on the spare cells of the base
layout, so that the chip's masks below Metal1 stay as they are. The 98
islands hold 27 cells each (*Spare cells* in the specification). Every spare
input is tied low through a tie cell of its own island, the spare outputs are
open, and the spare flip-flops are not clocked and are in no scan chain. A
change uses them as follows.

1. Take the gates and flip-flops from the islands nearest the logic that the
   change touches. The spare check (``scripts/check_spares.tcl``) lists every
   island with its distance to the nearest free load of ``core_clk``.
2. Move the clock pin of each used flip-flop from its island's tie net to that
   free load: a leaf net of ``core_clk`` that is not behind a clock gate and
   drives fewer than eight loads, or a leaf of the SRAM clock pins. Never clock
   it from a cell of the island. A leaf net that drives a buffer becomes a
   trunk net, and its lower-layer wiring would break the trunk rule. The
   reset pin is already on the core reset.
3. Splice each used flip-flop into the scan chain that passes its island and
   connect its scan enable to the nearest leaf of the scan enable tree.
4. Route the rewired nets incrementally with the trunks held as in the base
   route, and compare every trunk net's wiring with the base's.
5. Sign the change off with a configuration of its own that keeps the base
   layers, pins, outline, ports and clock tree in its ``[frozen]`` table and
   lists the used flip-flops among the clock tree's exceptions, so that its
   sign-off judges the skew, the clock slew and hold with the new sinks.

The trial change ``spare_clock`` (run change-1 on route-15) follows these
steps for one flip-flop of the island nearest the register file and one of
the island farthest from a free load (``make trial_change`` and
``make trial_change_signoff``), and is the example to start from. A change that
uses up a free load can leave an island without one within the 400 um of the
spare check, which its own record must then give.

Views and timing model
----------------------

The hand-off views are built from the final database of a run: the GDS with
the macros' layout merged in, the LEF abstract, the Liberty model at the slow
and the fast corner, the netlist with the scan chains, the SPEF, the SDC of
``func`` and ``shift``, and the front-end report. The LEF abstract obstructs
Metal1 to TopMetal1 over the whole outline, with a cut-out of one routing
pitch around each pin on its own layer, and gives ``VDD`` and ``VSS`` as the
TopMetal1 straps above. The chip routes over the block on TopMetal2 alone.
Because the Liberty model already holds the block's own derates, the chip
applies its derates only to its paths up to the block's pins. Setup at the
chip is taken from the slow model, whose clock-to-output arcs hold the latest
arrival at each output, and hold from the fast model, whose arcs hold the
earliest. An input pin's capacitance is the block's own port wire and gate
pins, and an output pin has none, because the clock-to-output tables already
contain the port wire and are indexed by the load that the chip adds.

The timing model leaves out the following, which the chip must take from the
block's own sign-off or treat as stated.

- Paths inside the block, the SRAM read path and the clock-gating checks. They
  are signed off in the block only.
- The crossings between ``reg_clk`` and ``core_clk``. The model has no arc
  between the two clocks, so the chip treats them as asynchronous.
- The shift mode. The model is functional, with ``scan_enable`` and
  ``test_mode`` held at 0. ``scan_in`` has only the setup arc of its
  functional budget, and the ``scan_out`` arcs are functional clock-to-output
  delays. The shift budgets of 16 ns are in the shift constraints.
- The resets. ``core_rst_n`` and ``reg_rst_n`` have only a setup arc, from the
  recovery check at their synchronizers, and no removal check. The chip treats
  both as asynchronous.
- Clock latency on the resets and ``scan_in``. Their budget is a maximum delay
  of 8.333 ns with ``-ignore_clock_latency``, so their setup arcs leave out the
  clock latency inside the block. The chip must budget them with the same form
  of ``set_max_delay``, because a setup check against a clock edge at the pin
  would be optimistic by the block's insertion delay.
- ``reg_wdata[31:24]``, which no register reads, so they have no arcs.
- The other side of each output. The slow model has no early arrival and the
  fast model no late one, so an output hold check against the slow model and
  an output setup check against the fast model are not valid. For the ADC and
  DAC bits the front-end report gives both checks at both corners.
- The driver into each pin. The constraints drive every input, the clock
  pins among them, through an ``sg13g2_buf_4``, and the model counts from the
  pins: that buffer's delay into the pin net is taken out of every figure,
  so the chip counts its own driver once. On ``core_clk`` and ``reg_clk`` in
  route-18 it is 52.7 ps at the slow corner (rising edge, late side) and
  22.6 ps at the fast corner (rising edge, early side). It comes out of the
  clock latency inside the input arcs, every clock-to-output arc and the
  insertion delays. On the data inputs at the slow corner it is 31 ps on
  ``adc_sample[0]`` and 32 ps on ``injection_flag`` for a rising input (27
  and 28 ps falling), and at most 56.5 ps, on ``reg_addr[0]``, and it comes
  out of their setup and hold. ``make pad_channels`` lists the delay of every
  data input at both corners. The delay taken out is the arrival at the pin
  net's load less that at the port, so the port wire's own delay to that
  load goes with it (0.0 ps at four digits on the clock pins). Setup and hold are scalars taken at the slew
  that the buffer gives at the pin, so a chip driver with a slower edge
  changes them by an amount that the model does not give.
- The clock tree in detail. Insertion delay is given as the earliest and the
  latest register of each clock, and there are no power, transition or
  capacitance limits on the pins.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - left to the chip
   * - pads and ESD
     - every signal and supply pad, with its ESD protection
   * - supply grid
     - TopMetal2 straps of each net at most 300 um apart over the block, with
       TopVia2 at every crossing of their own net, the rings, and the pads and
       package within the remaining 1.92% of drop, all keeping TM2.bR
   * - TopMetal2 fill
     - fill and density over the outline, where the block draws nothing
   * - ``core_clk``
     - 120 MHz from the front end's multiplier, at three times the bunch
       clock, aligned at the block's pin with the ADC and DAC latches
   * - ``reg_clk``
     - 25 MHz, asynchronous to ``core_clk``
   * - shift clock
     - the tester's 25 MHz clock on both clock pins in phase while
       shifting, a capture pulse on one clock pin at a time, and the
       selection between them and the functional clocks
   * - reset generation
     - ``core_rst_n`` and ``reg_rst_n``, each low for at least 160 ns with
       both clocks running
   * - front end
     - the ADC and DAC latches behind the analog guard ring, within the
       5.4 ns budgets at the block's pin
   * - machine timing and protection
     - ``turn_marker`` and ``injection_flag``, and the receivers of
       ``beam_permit`` and ``injection_inhibit``
   * - readout and register bus
     - the readout serializer and the register requester
   * - test access
     - ``test_mode``, ``scan_enable`` and the scan pins from the tester,
       with ``test_mode`` and ``scan_enable`` at 0 in functional use
   * - memory test
     - none is offered, because the macros' BIST ports are tied off and scan
       does not reach the arrays

Compact derivative
------------------

The compact derivative ``loss_processor_compact`` is the same netlist in a
smaller outline (*Compact derivative* in the specification). It has the
base's ports, pin layers, pin order on every edge, supply pins, clocks,
resets, scan access, register port and views, and the chip places it in R0
too. Only the figures below differ from the base's. They were read from the
derivative's build of release 2.3, compact-6, and its sign-off run
signoff-21, where the outline, pins and grid are those of compact-2, which
they equal.

The derivative is judged against every target of the base, with the die area
held to 2,829,000 um², and signoff-21 gave SIGNOFF PASS. Compact-6 was built
from an empty build folder at ``NUM_CORES=6`` on the RTL of the mended drain
(*Release 2.3 build*). The run record *Compact derivative* gives the
floorplan, the cause of compact-2's later tree and the trials of its
rebuild.

.. image:: ../runs/layout-compact.png
   :alt: Standard cells of the compact derivative shaded by unit

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock, slow corner with end-of-life derate
     - 8.333 ns (120 MHz)
     - setup +0.234 ns func slow (``dac_baseline[12]``), hold +0.128 ns func
       fast, +0.100 ns shift fast (``dac_baseline[17]``)
     - signoff-21
   * - DAC outputs (goal of release 2.2: at least the base's +0.15 ns)
     - 0 ns in sign-off
     - setup +0.234 ns, shift hold +0.100 ns at the fast corner; front-end
       registers 0.07 ns before the tree's mean (at most 0.10 ns)
     - signoff-21, tree report of compact-6
   * - scan ports' shift hold (goal: at least +0.05 ns)
     - 0 ns in sign-off
     - +0.100 ns and more at every port in shift, the worst at a DAC output;
       +0.135 ns at ``scan_in[6]``
     - signoff-21
   * - register clock
     - 40 ns (25 MHz)
     - met in both modes
     - signoff-21
   * - clock uncertainty and late derate
     - 0.25/0.05 ns, 1.113
     - in force, ``sdc`` check and own clock check pass
     - signoff-21, own check on compact-6
   * - maximum transition, data and clock
     - 1.0 ns and 0.4 ns
     - met; clock at most 0.209 ns at every tree pin
     - signoff-21, own check on compact-6
   * - clock insertion delay
     - 2.7 ns
     - 2.088 ns (compact-5: 2.186 ns)
     - own check on compact-6
   * - clock skew
     - 0.6 ns
     - 0.451 ns over every register and SRAM clock pin (5,030 sinks)
     - own check on compact-6
   * - clock trunks on Metal4 and Metal5 at double width and spacing
     - every net above the leaf buffers
     - all 639 trunk nets: 37.2 mm Metal4 and 58.4 mm Metal5, no lower-layer
       piece away from a pin, no shape of another net within 0.42 um
     - own check on compact-6
   * - front-end delays at the pin
     - 5.4 ns each way
     - met, worst setup +0.262 ns (``dac_baseline[12]``), worst hold +0.256 ns
       (``adc_sample[23]``, fast)
     - front-end report of compact-6
   * - turn marker and injection flag, permit, readout, register port
     - 3.7, 3.3, 4.2 and 18 ns
     - met
     - signoff-21
   * - scan shift delays at 25 MHz
     - 16 ns each way
     - met, hold +0.100 ns
     - signoff-21
   * - static drop per rail
     - 2%
     - 0.12% (1.49 mV on ``VSS``), fed where TopMetal2 straps every 300 um
       cross (112 points a net)
     - signoff-21
   * - die area
     - at most 2,829,000 um²
     - 2,828,664 um² (2,125.92 × 1,330.56 um)
     - signoff-21
   * - die aspect, long side south
     - 1.58 to 1.62
     - 1.598
     - signoff-21
   * - utilization
     - 65.2% planned at the floorplan
     - 65.5% at the floorplan, 75.5% routed (cells and macros over the core),
       with the netlist of the mended drain
     - ``flow/outline.tcl`` in compact-6, own spare check on compact-6
   * - standard cells
     - as the base
     - the base's netlist
     - signoff-21
   * - queue overflows, permit latency, hits per slot
     - 0, 14 cycles, at least 4.0
     - 0, 11 cycles, 4.0
     - signoff-21
   * - DRC and LVS
     - clean, no waiver
     - DRC 0 markers, LVS clean
     - signoff-21
   * - power on the workload
     - 40 mW
     - 35.45 mW; 36.87 mW with the macro clock pins weighted by the workload's
       enable states
     - signoff-21, ``make VARIANT=compact power_breakdown``
   * - spare cells
     - reach 220 um, free leaf within 400 um
     - 76 islands; farthest standard cell 186.8 um from a spare flip-flop and
       167.9 um from a spare gate; every island within 312.4 um of a free leaf
       load
     - own check on compact-6
   * - scan chains
     - every chain known after reset
     - 8 chains, each ending on a register with an asynchronous reset; scan
       flush in 1,532 shift cycles; four-state reset passes on the RTL and on
       the netlist
     - own check on compact-6
   * - decap cells
     - the base's density where the rows allow
     - 1.37 nF, 0.95 nF/mm² of rows (base 1.53)
     - ``make VARIANT=compact decaps`` on compact-6

.. list-table::
   :header-rows: 1

   * - item
     - size or position
   * - die
     - 2,125.92 × 1,330.56 um (1.598:1, 2.829 mm²)
   * - core
     - 2,105.76 × 1,307.88 um, from (10.08, 11.34) to (2,115.84, 1,319.22)
   * - west macro column
     - x = 10.08 to 794.56, y = 362.88 to 1,317.78
   * - east macro column
     - x = 1,331.04 to 2,115.52, y = 362.88 to 1,317.78
   * - spine
     - x = 794.56 to 1,331.04 (536.48 um), from the south band to the north
       edge
   * - south band
     - y = 11.34 to 362.88 (351.54 um) across the full width
   * - lane channels
     - 92.16 um, y = 554.22 to 646.38 (lanes 0 and 2) and 1,034.28 to
       1,126.44 (lanes 1 and 3)

The pins keep the base's edges, layers, sizes and order. Their positions
follow the smaller die, as the floorplan places each group around the same
fraction of its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - span along the edge (um)
     - pitch (um)
   * - south
     - pad 0, pad 1, pad 2, pad 3 (``adc_sample`` then ``dac_baseline``
       bits of each pad)
     - x = 184.32 to 347.52, 715.68 to 878.88, 1,247.04 to 1,410.24 and
       1,778.40 to 1,941.60
     - 9.6
   * - south
     - ``core_clk``, ``core_rst_n``
     - x = 1,058.40 and 1,068.00
     - 9.6
   * - west
     - ``turn_marker``, ``injection_flag``, ``beam_permit``,
       ``injection_inhibit``
     - y = 207.48 to 236.04
     - 9.24 to 9.66
   * - north
     - ``readout_data[63:0]``, then ``readout_valid``, ``readout_ready``,
       ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - x = 817.92 to 1,308.48 (``readout_data`` 817.92 to 1,029.60,
       ``reg_addr`` 1,053.12 to 1,090.08, ``reg_wdata`` 1,093.44 to
       1,197.60, ``reg_ack`` 1,200.96, ``reg_rdata`` 1,204.32 to 1,308.48)
     - 3.36
   * - east
     - ``scan_enable``, ``test_mode``, then ``scan_in[i]`` and
       ``scan_out[i]`` in pairs for i = 0 to 7
     - y = 140.28 to 303.24
     - 9.24 to 9.66

The north pins are 3.36 um apart, against 4.8 um in the base, so that all 147
fit the 536 um spine.

The supply grid is the base's on the smaller core: 28 TopMetal1 straps a net
at the base's pitch (``VDD`` at 61.48 + 75.6·k, ``VSS`` at 23.68 + 75.6·k,
for k = 0 to 27), from y = 10.71 to 1,319.85 um. The block was analysed
with each net fed where the chip's TopMetal2 straps, 300 um apart, cross
them, at y = 161.34, 461.34, 761.34 and 1,061.34 um, which gives 112 feed
points a net. With those feed points and the workload's power of 35.45 mW,
sign-off read a worst static drop of 1.10 mV on ``VDD`` and 1.49 mV on
``VSS`` (signoff-21), 0.12% of the 1.2 V typical supply, which leaves the
chip 1.88% (22.5 mV) up to the feed points. The drop is about one and a half
times the base's, with four rows of feed points against the base's five for
about the same current.

The clock tree has the base's structure: a root buffer at the south pin,
the main tree up the spine, and early branches for the front-end registers
and the eight SRAM clock pins. Since its rebuild as compact-5, the
derivative's flow takes out the tree builder's delay buffers where they
overshoot, so its tree is earlier than the base's. The project's own clock
check on compact-6 gave the figures below, at the slow corner with the late
derate and parasitics extracted from the routing.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - count
     - insertion delay (ns)
   * - registers
     - 4,950
     - 1.731 to 2.088, mean 1.882
   * - front-end registers
     - 72
     - 1.837 to 1.848, mean 1.841
   * - SRAM clock pins
     - 8
     - 1.637 to 1.746
   * - all sinks
     - 5,030
     - 1.637 to 2.088, mean 1.881, skew 0.451
   * - clock gates (inputs of gated branches, not sinks)
     - 182
     - 1.033 to 1.421, mean 1.311

The table counts from the input of the constraints' driver, as the base's
does. From the pin, 0.053 ns later, the block is a sink of the chip's tree
with about 1.83 ns of internal insertion delay (2.036 ns at most, as its slow
model gives it), 0.04 ns less than the base, and the
machine-timing, protection and readout budgets count from that mean.

The front-end report of compact-6 gives the figures below for the ADC and DAC
pins, against the same budgets as the base.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - ``adc_sample`` setup slack, worst
     - +1.028 ns (``adc_sample[11]``)
     - +2.113 ns
   * - ``adc_sample`` hold slack, worst
     - +0.618 ns
     - +0.256 ns (``adc_sample[23]``)
   * - ``dac_baseline`` setup slack, worst
     - +0.262 ns (``dac_baseline[12]``)
     - +1.679 ns
   * - ``dac_baseline`` hold slack, worst
     - +1.974 ns
     - +0.836 ns (``dac_baseline[17]``)
   * - ``dac_baseline`` change after the clock edge at the pin
     - 2.421 ns, latest
     - 0.886 ns, earliest

A DAC code is stable at the pins from 2.421 ns after an edge at the pin until
at least 0.886 ns after the next one. The front-end registers sit at 1.84 to
1.85 ns, 0.04 ns before the tree's mean in the final layout (0.07 ns in the
tree stage's estimate from placement), since the flow sets their branch from
the mean and not from the latest sink. The DAC outputs have +0.234 ns in
sign-off (signoff-21), and their hold in shift at the fast corner +0.100 ns.

The fill step placed 34,924 ``sg13g2_decap_8`` and 7,542 ``sg13g2_decap_4``
cells, 1.37 nF with the capacitances given under *Decap cells*, against the
base's 3.28 nF, since the rows are fuller. ``make decaps`` gives them by
region of the floorplan (compact-6 and route-18):

.. list-table::
   :header-rows: 1

   * - region
     - rows (mm²)
     - free
     - decap (pF)
     - compact (nF/mm² of rows)
     - base (nF/mm² of rows)
   * - band west
     - 0.270
     - 49%
     - 331.2
     - 1.228
     - 2.076
   * - band centre
     - 0.189
     - 31%
     - 128.9
     - 0.683
     - 0.986
   * - band east
     - 0.270
     - 44%
     - 296.8
     - 1.099
     - 1.925
   * - spine
     - 0.505
     - 37%
     - 462.2
     - 0.916
     - 1.450
   * - each lane channel
     - 0.053
     - 31% to 32%
     - 37.6 to 40.2
     - 0.704 to 0.754
     - 1.198 to 1.273
   * - all rows
     - 1.446
     - 39%
     - 1,374.8
     - 0.951
     - 1.530

The rows do not allow the base's density anywhere. Every gap of four sites or
more already holds decap cells, and a decap cell on every free site would give
1.08 nF/mm² in all (1.56 nF), against the 2.21 nF that the base's density
needs. A hook that closed gaps too narrow for a decap cell before global
routing reached 1.54 nF on compact-2's tree, but with the rebuilt tree the
incremental global route after the repair finished congested, so the
derivative keeps the fill step alone.

Chains, scan ports and the spare islands follow the base's rules. Every
``scan_out`` leaves through a delay cell ahead of its output buffer, so the
tester sees it about 0.2 ns later than in the base, and the scan ports' hops
are hold-repaired in shift at the tree stage, so every scan port has at least
+0.100 ns of shift hold at the fast corner (signoff-21).
