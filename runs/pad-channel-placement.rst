Pad-channel placement in route-4
================================

Each pad channel has 18 front-end pins (ten ``adc_sample`` and eight
``dac_baseline`` bits) in its quarter of the south edge, pad 0 westmost. In
``route-4`` the channels do not sit over those pins, since the bulk of each is
drawn toward the register file in the middle of the south band. The routed
database and its parasitics were read unit by unit with
``scripts/report_unit_placement.tcl`` at the slow corner, with the functional
constraints and the grade's derates::

  LIBERTY="<slow standard cells> <memory slow view, load limit in pF>" \
    FINAL_ODB=6_final.odb FINAL_SPEF=6_final.spef \
    SDC_SOURCE=constraints/loss_processor_func.sdc OUTPUT=unit_placement.txt \
    openroad -no_init -threads 2 -exit scripts/report_unit_placement.tcl

Only registers keep their hierarchical names after synthesis, so every
unnamed cell is given the unit of most of its neighbours on data nets. This
labels 43,053 of the 53,765 logic cells (8,921 are named), and figures at the
boundary between units are approximate. The configuration registers of pad k (``u_register_file.g_pad[k]``)
and the logic labelled with them are counted as that pad's configuration.

Placement
---------

Coordinates are in um, with the core starting at y = 11.3 um. The centroid
and the middle 80% are taken over the labelled logic of a channel (4,746 to
5,636 cells). The box is that of its 326 named registers.

.. list-table::
   :header-rows: 1

   * - pad
     - pins (x)
     - centroid (x, y)
     - middle 80% (x)
     - pin centre minus centroid (x)
     - register box (x × y)
     - front-end register centroids (y)
   * - 0
     - 214.6 to 377.8
     - 609.9, 351.5
     - 380 to 866
     - −313.7
     - 292.6 to 914.2 × 164.4 to 553.8
     - 178 to 181
   * - 1
     - 806.9 to 970.1
     - 1,070.6, 243.5
     - 929 to 1,202
     - −182.1
     - 848.4 to 1,224.2 × 32.1 to 485.7
     - 44 to 50
   * - 2
     - 1,399.2 to 1,562.4
     - 1,511.1, 195.4
     - 1,307 to 1,725
     - −30.3
     - 1,264.1 to 1,779.1 × 13.2 to 429.0
     - 30 to 37
   * - 3
     - 1,991.5 to 2,154.7
     - 1,763.5, 408.1
     - 1,385 to 2,062
     - +309.6
     - 1,331.8 to 2,190.5 × 228.7 to 602.9
     - 239 to 248

The outer channels lie about 310 um inward of their pins, and pads 2 and 3
overlap between x = 1,385 and 1,725 um. The sample and DAC registers of every
pad stay within the x range of its pins. Those of pads 1 and 2 are centred 30
to 50 um above the edge, but those of pads 0 and 3 about 180 and 245 um above
it, toward the rest of their channel.

Wire
----

Routed lengths count a net together with the repeaters that the flow put
into it. A front-end net runs from a pin to its sample or DAC register.

.. list-table::
   :header-rows: 1

   * - pad
     - front-end nets, mean / longest (um)
     - internal (mm)
     - to its configuration (mm)
     - to the register file (mm)
     - to the slot tagger (mm)
   * - 0
     - 238 / 323
     - 98.2
     - 45.9
     - 48.6
     - 4.9
   * - 1
     - 72 / 124
     - 92.5
     - 34.3
     - 44.1
     - 5.8
   * - 2
     - 62 / 152
     - 117.3
     - 39.1
     - 45.7
     - 6.5
   * - 3
     - 293 / 598
     - 114.9
     - 37.3
     - 36.6
     - 5.0

The design holds 2,290.5 mm of routed signal wire and 194.4 mm of clock wire.
The 72 front-end nets take 12.0 mm of it (0.5%), the channels' internal nets
423 mm (18.5%), and the nets from the channels to their configuration and the
rest of the register file 332 mm (14.5%).

Timing
------

Setup slack is read from the extracted parasitics as written, at the slow
corner with the grade's derates. Sign-off adds 12% to the wire capacitance at
this corner, so its worst slack, also at a DAC output, is 0.043 ns lower
(+0.169 ns).

.. list-table::
   :header-rows: 1

   * - pad
     - ADC input (ns)
     - DAC output (ns)
     - internal (ns)
     - from the register file (ns)
     - to the register file (ns)
     - to the slot tagger (ns)
   * - 0
     - +0.894
     - +0.289
     - +1.351
     - +1.484
     - +1.342
     - +3.737
   * - 1
     - +1.011
     - +0.319
     - +1.683
     - +1.786
     - +1.006
     - +3.799
   * - 2
     - +0.967
     - +0.326
     - +1.427
     - +1.582
     - +1.206
     - +3.613
   * - 3
     - +0.844
     - +0.212
     - +1.094
     - +1.494
     - +1.298
     - +4.150

The DAC output ``dac_baseline[28]`` of pad 3 is the worst setup path of the
design, and the worst path away from the front end is an SRAM read at
+0.362 ns. The front-end registers are clocked at 1.74 ns by the front-end
branch of the tree, 0.77 ns of which is its delay cell. A DAC path then has
only the clock-to-output time of its register and its output buffer before
the 5.4 ns budget, and that time follows the register's distance from its
pin:

.. list-table::
   :header-rows: 1

   * - pads
     - register output net (um)
     - load (pF)
     - clock to register output (ns)
     - clock to pin (ns)
   * - 0 and 3
     - 164 to 312
     - 0.026 to 0.049
     - 0.443 to 0.521
     - 0.614 to 0.726
   * - 1 and 2
     - 13 to 91
     - 0.005 to 0.012
     - 0.338 to 0.379
     - 0.553 to 0.619

No other path of the channels depends on wire. The ADC inputs carry up to four
delay cells of 0.55 to 0.8 ns each, which the repair put in to hold an input
of zero minimum delay against the 1.74 ns clock, and their wire delay is
0.03 ns. The worst internal paths end in the tail and lead multipliers. In
pad 3 the path fans one operand bit out through four repeaters and then passes
29 gates. The paths to the register file end in the 32-bit hit
counters, and those from it start at the template registers and pass the
multipliers. Wire delay on all of these is about 0.06 ns at most.

Why the channels gather
-----------------------

A channel reads 172 configuration bits (15 template taps, the hit threshold
and the lead tap), whose registers are written and read back through the
register file's decode and multiplexer at the centre, and it sends its hits,
amplitudes and baseline to the slot tagger and the register file, also near
the centre. Against its 18 front-end pins, 297 to 435 nets cross from a
channel to its configuration, 97 to 167 to the rest of the register file and
11 to 38 to the slot tagger. The placer minimizes wire, so it leaves each
channel between its pins and its configuration, nearer the configuration.

The clock tree and the scan chains play no part. The front-end registers are
taken off ``core_clk`` before the tree is built and get their branch after
placement, and the chains are stitched after global placement in the order
that placement gave. A front-end register has one net to its pin and one into
the channel, so its wire is the same anywhere on the line between them, and
nothing holds it at the pin.

Estimates
---------

Two changes were tried on copies of the ``route-4`` database, outside the
flow. With every channel and its configuration moved sideways over its pins,
the front-end registers left in place and nothing legalized or rerouted, the
half-perimeter of the nets concerned grew from 750 to 931 mm. Of the 180 mm
added, 148 mm are on nets to the rest of the register file and 21 mm on nets
to the slot tagger. At the 1.24 ratio of routed length to half-perimeter of
these nets, that is about 220 mm, a tenth of the design's signal wire. The
front-end nets could save at most 7 mm.

With the DAC registers of pads 0 and 3 moved beside their output buffers
instead, and their scan neighbours with them, placement parasitics gave a
clock-to-pin time of 0.617 ns against 0.790 ns for pad 3 and 0.590 ns against
0.717 ns for pad 0.

Conclusion
----------

The gathering costs no wire. It is where the placer finds the least, and
moving the channels over their pins would add wire. It costs timing at the
DAC outputs of pads 0 and 3 alone, whose registers sit 160 to 260 um above
their pins, and pad 3 sets the design's worst setup slack. Placement regions
per pad channel would not recover it, because a region holds no register at
its pin, and they would add about 220 mm of wire.

The sample and DAC registers (18 per pad) should instead be placed beside
their pins after global placement and before scan stitching, and detailed
placement left to legalize them. The worst clock-to-pin time of pad 3 is
expected to fall from 0.726 ns toward the 0.55 to 0.62 ns of pads 1 and 2,
and the placement estimate above gives 0.17 ns. The DAC outputs would then be
limited by pad 1 at about +0.32 ns, and the design's worst setup slack would
rise from +0.212 to about +0.32 ns in this reading (about +0.27 ns at
sign-off), with the SRAM read at +0.362 ns next.

The shortest DAC paths, those of pad 2, already set the worst hold slack in
shift at the fast corner (+0.053 ns in the same reading, +0.049 ns at
sign-off). The moved registers would reach the same distance from their pins,
so that margin would stay as it is, but an output path faster than pad 2's
would need hold delay. The ADC inputs gain nothing, since their slack is set
by the delay cells.

Route-15
--------

The integration notes give the placement of route-15, the release build of
release 2.0, whose sample and DAC registers and port buffers the flow places
over their pins. Its final database and parasitics were read with the same
script and the same inputs at four threads::

  LIBERTY="<slow standard cells> <memory slow view, load limit in pF>" \
    FINAL_ODB=6_final.odb FINAL_SPEF=6_final.spef \
    SDC_SOURCE=constraints/loss_processor_func.sdc OUTPUT=unit_placement.txt \
    openroad -no_init -threads 4 -exit scripts/report_unit_placement.tcl

Of the 56,413 logic cells, 9,064 are named and 43,395 were labelled by their
neighbours, and 3,954 were left without a unit. The script gives neither the
port buffers nor the spread in y, so these come from
``scripts/report_pad_channels.tcl`` (``make pad_channels``) on the same
database: the centres of the 18 sample and DAC registers of each pad with the
18 port buffers of its pins, and the 10th to 90th percentile in x and y of
the pad's 339 other registers. The port buffer of an ``adc_sample`` pin is
the first cell after the hold delay cells on its pin net. The other registers
are every further cell named in the channel, that is 320 flip-flops, 7 clock
gates and 12 tie cells named after flip-flops. The script interpolates the
percentiles between ranks, so four of the spans differ by 1 to 2 um from an
earlier reading of them by name (pad 0 x 834, pad 1 x 821, pad 2 x 1,735
and y 267).

.. list-table::
   :header-rows: 1

   * - pad
     - registers and port buffers (x)
     - other registers, middle 80% (x; y)
     - logic centroid (x, y)
     - pin centre minus centroid (x)
     - DAC output slack (ns)
   * - 0
     - 221.8 to 382.8
     - 377 to 836; 319 to 474
     - 622.6, 386.9
     - −326.5
     - +0.202
   * - 1
     - 800.2 to 970.3
     - 820 to 1,091; 59 to 240
     - 965.2, 150.8
     - −77.2
     - +0.186
   * - 2
     - 1,393.4 to 1,569.6
     - 1,484 to 1,734; 51 to 266
     - 1,575.9, 152.9
     - −95.5
     - +0.195
   * - 3
     - 1,986.2 to 2,155.4
     - 1,485 to 2,007; 331 to 459
     - 1,676.4, 389.3
     - +395.8
     - +0.198

The front-end cells of every pad lie in the rows below y = 30 um, and every
DAC register is within 38 um of its pin. The outer channels are still drawn
330 to 400 um toward the centre, and 21 registers of pad 0 sit at the foot of
the spine, up to y = 531 um. The worst DAC output of each pad lies between
+0.186 and +0.202 ns. The worst of all, ``dac_baseline[12]`` of pad 1, is set
by the front-end clock arrival of 1.92 ns and no longer by the distance to
the pin.
