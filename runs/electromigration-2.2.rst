Electromigration at end of life
===============================

``make em`` judges the supply grid and every clock and signal net of a layout
against the kit's DC average current densities, derated to fifteen years at
125 °C (specification, *Electromigration*). It runs in ``make checks`` of each
configuration, on the layout and drop run of that configuration's sign-off
run. The figures below come from the release builds of release 2.2: route-17
(the base, equal to route-15) with its sign-off run signoff-17, and compact-5
(the compact derivative) with the drop run of its release run release-10, which
is the layout of signoff-18. Every element passes on both.

Limits and currents
-------------------

Every limit is the technology LEF's ``DCCURRENTDENSITY AVERAGE`` times the
derating of 0.4279 (n = 2 and Ea = 0.9 eV, the project's assumptions; the
kit's figures hold for 11 years at 105 °C). Cut figures are per via, the unit
of the process specification.

.. list-table::
   :header-rows: 1

   * - figure
     - route-17
     - compact-5
   * - sustained window (turns 1 to 3 of the workload)
     - 69,668 to 223,280 ns, 18,432 cycles
     - 69,668 to 223,280 ns, 18,432 cycles
   * - power in the window / over the whole run (typical corner)
     - 38.75 / 35.96 mW
     - 38.19 / 35.41 mW
   * - window factor
     - 1.0775
     - 1.0786
   * - current factor (window factor × 1.32/1.20)
     - 1.1852
     - 1.1865
   * - leakage share of the window's power
     - 0.23%
     - 0.12%

The netlist run that gives the window reproduces the sign-off run's power to
within 0.03% on both layouts. The whole run draws 92.8% of the sustained load
on the base: the reset, the memory clear and the first turn draw 28 to 33 mW,
and the readout of the last frame 29.6 mW.

Supply grid, route-17
---------------------

Each row gives the worst instance of its class, with its current scaled to
the sustained window at 1.32 V. The margin is the derated limit over that
current.

.. list-table::
   :header-rows: 1

   * - element class
     - net
     - count
     - worst instance (um)
     - size
     - current (mA)
     - limit (mA)
     - margin
   * - Metal1 rails
     - VDD
     - 770,916
     - (822.205, 29.570)-(822.425, 29.570)
     - Metal1 0.44 um
     - 0.0715
     - 0.1883
     - 2.64
   * - Metal1 rails
     - VSS
     - 911,309
     - (1384.755, 26.460)-(1385.115, 26.460)
     - Metal1 0.44 um
     - 0.0763
     - 0.1883
     - 2.47
   * - rail stacks, Via1
     - VDD
     - 3,861
     - (2102.680, 22.680) via1_2_2200_440_1_5_410_410
     - Via1 5 cuts
     - 0.0414
     - 0.8559
     - 20.69
   * - rail stacks, Via1
     - VSS
     - 3,861
     - (930.880, 223.020) via1_2_2200_440_1_5_410_410
     - Via1 5 cuts
     - 0.0455
     - 0.8559
     - 18.81
   * - rail stacks, Via2
     - VDD
     - 3,861
     - (2102.680, 22.680) via2_3_2200_440_1_5_410_410
     - Via2 5 cuts
     - 0.0414
     - 0.8559
     - 20.69
   * - rail stacks, Via2
     - VSS
     - 3,861
     - (930.880, 223.020) via2_3_2200_440_1_5_410_410
     - Via2 5 cuts
     - 0.0455
     - 0.8559
     - 18.81
   * - rail stacks, Via3
     - VDD
     - 3,861
     - (2102.680, 22.680) via3_4_2200_440_1_5_410_410
     - Via3 5 cuts
     - 0.0414
     - 0.8559
     - 20.69
   * - rail stacks, Via3
     - VSS
     - 3,861
     - (930.880, 223.020) via3_4_2200_440_1_5_410_410
     - Via3 5 cuts
     - 0.0455
     - 0.8559
     - 18.81
   * - rail stacks, Via4
     - VDD
     - 3,861
     - (2102.680, 22.680) via4_5_2200_440_1_5_410_410
     - Via4 5 cuts
     - 0.0414
     - 0.8559
     - 20.69
   * - rail stacks, Via4
     - VSS
     - 3,861
     - (930.880, 223.020) via4_5_2200_440_1_5_410_410
     - Via4 5 cuts
     - 0.0455
     - 0.8559
     - 18.81
   * - rail stacks, TopVia1
     - VDD
     - 3,861
     - (2102.680, 22.680) via5_6_2200_440_1_2_840_840
     - TopVia1 2 cuts
     - 0.0414
     - 1.1983
     - 28.96
   * - rail stacks, TopVia1
     - VSS
     - 3,861
     - (930.880, 223.020) via5_6_2200_440_1_2_840_840
     - TopVia1 2 cuts
     - 0.0455
     - 1.1983
     - 26.33
   * - TopMetal1 straps
     - VDD
     - 5,468
     - (1573.480, 453.600)-(1573.480, 461.160)
     - TopMetal1 2.20 um
     - 0.3962
     - 14.1222
     - 35.64
   * - TopMetal1 straps
     - VSS
     - 5,468
     - (1611.280, 455.710)-(1611.280, 461.340)
     - TopMetal1 2.20 um
     - 0.3837
     - 14.1222
     - 36.81
   * - strap pieces at the feed points
     - VDD
     - 310
     - (1573.480, 453.600)-(1573.480, 461.160)
     - TopMetal1 2.20 um
     - 0.3962
     - 14.1222
     - 35.64
   * - strap pieces at the feed points
     - VSS
     - 310
     - (1611.280, 455.710)-(1611.280, 461.340)
     - TopMetal1 2.20 um
     - 0.3837
     - 14.1222
     - 36.81
   * - Metal5 macro stripes
     - VDD
     - 3,528
     - (1573.480, 812.700)-(1579.105, 812.700)
     - Metal5 2.00 um
     - 0.0375
     - 1.7118
     - 45.69
   * - Metal5 macro stripes
     - VSS
     - 4,172
     - (1910.685, 1054.620)-(1913.680, 1054.620)
     - Metal5 2.00 um
     - 0.0168
     - 1.7118
     - 101.64
   * - macro grid vias, Via4
     - VDD
     - 3,264
     - (1952.805, 1069.740) via4_5_2810_2000_4_6_480_480
     - Via4 24 cuts
     - 0.0273
     - 4.1083
     - 150.25
   * - macro grid vias, Via4
     - VSS
     - 3,808
     - (21.365, 1084.860) via4_5_2810_2000_4_6_480_480
     - Via4 24 cuts
     - 0.0123
     - 4.1083
     - 333.61
   * - macro grid vias, TopVia1
     - VDD
     - 504
     - (61.480, 812.700) via5_6_2200_2000_1_2_840_840
     - TopVia1 2 cuts
     - 0.0482
     - 1.1983
     - 24.84
   * - macro grid vias, TopVia1
     - VSS
     - 588
     - (2291.680, 1054.620) via5_6_2200_2000_1_2_840_840
     - TopVia1 2 cuts
     - 0.0301
     - 1.1983
     - 39.77
   * - macro supply pins
     - VDD VDD!
     - 448
     - (1952.805, 1069.740)-(1952.805, 1082.250)
     - Metal4 2.81 um
     - 0.0492
     - 2.4051
     - 48.91
   * - macro supply pins
     - VDD VDDARRAY!
     - 2,560
     - (1579.105, 1402.380)-(1579.105, 1407.382)
     - Metal4 2.81 um
     - 0.0176
     - 2.4051
     - 136.83
   * - macro supply pins
     - VSS VSS!
     - 3,808
     - (21.365, 1082.250)-(21.365, 1084.860)
     - Metal4 2.81 um
     - 0.0238
     - 2.4051
     - 101.00

The worst Metal1 rails lie in the south band below the macros (VDD at
y = 30.24 um and VSS at y = 26.46 um, in rows 3 to 5 with 14% to 27% of
cells), where single rail pieces between the solver's nodes carry the most
current. The rails of the densest rows (76% to 79% of cells) have margins of 8.6
(VDD) and 6.9 (VSS). Every rail crossing has five cuts on each of Via1 to
Via4 and two on TopVia1, and the stack is bound by Via1 to Via4. The largest
feed point takes 0.65 mA (VDD) into two stripe pieces. The report's lines of
the worst case:

.. code-block:: text

   Metal1 rails
   net              count  worst instance                                             layer          size current mA  limit mA   margin  result
   VDD             770916  (822.205, 29.570)-(822.425, 29.570)                        Metal1      0.44 um     0.0715    0.1883     2.64  pass
   VSS             911309  (1384.755, 26.460)-(1385.115, 26.460)                      Metal1      0.44 um     0.0763    0.1883     2.47  pass
        VSS worst rail at y 26.46 um serves ROW_3 (26% cells) and ROW_4 (27% cells), in the south band below the macros
        VSS worst piece with both nodes on the rail (1384.755, 26.460)-(1385.115, 26.460), 0.0763 mA, margin 2.47, in the south band below the macros

Clock and signal nets, route-17
-------------------------------

Every net of the layout is judged, 55,158 in all: 1,660 clock tree nets (679
trunk, 981 leaf) and 53,498 signal nets. Each element carries its net's whole
average current in one direction, I = C V f, with C the extracted wire
capacitance at the slow corner plus the pin capacitance, V = 1.32 V and f the
net's rising transitions per second in the sustained window. No element
needed the finer figure from the capacitance downstream of it.

.. list-table::
   :header-rows: 1

   * - element class
     - count
     - worst at (um)
     - size
     - current (mA)
     - limit (mA)
     - margin
     - worst net
   * - wire Metal2
     - 189,184
     - (1615.680, 379.890)
     - 0.200 um
     - 0.01004
     - 0.17118
     - 17.05
     - ``clknet_2_1__leaf_g_pad[3].u_pad_channel.u_pileup_resolver.u_tracked_list.g_entry[0].u_tail_clock_gate.gated_clk``
   * - wire Metal3
     - 101,362
     - (561.840, 771.960)
     - 0.200 um
     - 0.01404
     - 0.17118
     - 12.19
     - ``clknet_5_10_0_core_clk_regs``
   * - wire Metal4
     - 15,553
     - (1191.360, 1092.840)
     - 0.400 um
     - 0.04242
     - 0.34236
     - 8.07
     - ``memory_clock_2_0``
   * - wire Metal5
     - 10,534
     - (432.380, 1192.170)
     - 0.400 um
     - 0.04242
     - 0.34236
     - 8.07
     - ``memory_clock_2_0``
   * - driver stack Via1
     - 57,515
     - (1191.360, 993.300)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``
   * - driver stack Via2
     - 28,310
     - (1191.360, 993.300)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``
   * - driver stack Via3
     - 2,500
     - (1191.360, 993.300)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``
   * - driver stack Via4
     - 617
     - (648.000, 407.400)
     - 1 cut
     - 0.00619
     - 0.17118
     - 27.66
     - ``net16684``
   * - via Via1 1 cut
     - 116,568
     - (408.480, 1192.380)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``
   * - via Via2 1 cut
     - 123,190
     - (408.480, 1192.380)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``
   * - via Via3 1 cut
     - 16,349
     - (408.480, 1192.380)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``
   * - via Via4 1 cut
     - 8,818
     - (172.800, 739.620)
     - 1 cut
     - 0.01404
     - 0.17118
     - 12.19
     - ``clknet_5_10_0_core_clk_regs``
   * - trunk Via4
     - 2,921
     - (408.480, 1192.380)
     - 1 cut
     - 0.04242
     - 0.17118
     - 4.04
     - ``memory_clock_2_0``

The weakest elements are the single cuts of the memory clock net
``memory_clock_2_0`` (268 fF at 120 MHz), margin 4.0, on its driver's via
stack and on the trunk's Via4 cuts alike. The worst signal net has a margin of
20.1. The RMS and peak estimates (about 0.81 mA RMS and 7.8 mA peak on that
memory clock net) are listed and not judged, since the kit gives no such
limits.

.. code-block:: text

   driver stack Via1        57515  1191.360   993.300 Via1      1 cut        0.04242   0.17118    4.04  whole net   memory_clock_2_0
   trunk Via4                2921   408.480  1192.380 Via4      1 cut        0.04242   0.17118    4.04  whole net   memory_clock_2_0
   worst margin of the clock tree nets: 4.04, via Via1 1 cut of memory_clock_2_0 at (408.480, 1192.380) um (whole net)
   worst margin of the signal nets: 20.05, wire Metal3 of net16687 at (1699.200, 417.480) um (whole net)

Supply grid, compact-5
----------------------

.. list-table::
   :header-rows: 1

   * - element class
     - net
     - count
     - worst instance (um)
     - size
     - current (mA)
     - limit (mA)
     - margin
   * - Metal1 rails
     - VDD
     - 492,567
     - (1044.865, 846.720)-(1045.125, 846.720)
     - Metal1 0.44 um
     - 0.0823
     - 0.1883
     - 2.29
   * - Metal1 rails
     - VSS
     - 541,157
     - (174.555, 26.460)-(174.895, 26.460)
     - Metal1 0.44 um
     - 0.0588
     - 0.1883
     - 3.20
   * - rail stacks, Via1
     - VDD
     - 2,660
     - (1044.280, 846.720) via1_2_2200_440_1_5_410_410
     - Via1 5 cuts
     - 0.0494
     - 0.8559
     - 17.33
   * - rail stacks, Via1
     - VSS
     - 2,688
     - (1460.080, 177.660) via1_2_2200_440_1_5_410_410
     - Via1 5 cuts
     - 0.0424
     - 0.8559
     - 20.19
   * - rail stacks, Via2
     - VDD
     - 2,660
     - (1044.280, 846.720) via2_3_2200_440_1_5_410_410
     - Via2 5 cuts
     - 0.0494
     - 0.8559
     - 17.33
   * - rail stacks, Via2
     - VSS
     - 2,688
     - (1460.080, 177.660) via2_3_2200_440_1_5_410_410
     - Via2 5 cuts
     - 0.0424
     - 0.8559
     - 20.19
   * - rail stacks, Via3
     - VDD
     - 2,660
     - (1044.280, 846.720) via3_4_2200_440_1_5_410_410
     - Via3 5 cuts
     - 0.0494
     - 0.8559
     - 17.33
   * - rail stacks, Via3
     - VSS
     - 2,688
     - (1460.080, 177.660) via3_4_2200_440_1_5_410_410
     - Via3 5 cuts
     - 0.0424
     - 0.8559
     - 20.19
   * - rail stacks, Via4
     - VDD
     - 2,660
     - (1044.280, 846.720) via4_5_2200_440_1_5_410_410
     - Via4 5 cuts
     - 0.0494
     - 0.8559
     - 17.33
   * - rail stacks, Via4
     - VSS
     - 2,688
     - (1460.080, 177.660) via4_5_2200_440_1_5_410_410
     - Via4 5 cuts
     - 0.0424
     - 0.8559
     - 20.19
   * - rail stacks, TopVia1
     - VDD
     - 2,660
     - (1044.280, 846.720) via5_6_2200_440_1_2_840_840
     - TopVia1 2 cuts
     - 0.0494
     - 1.1983
     - 24.27
   * - rail stacks, TopVia1
     - VSS
     - 2,688
     - (1460.080, 177.660) via5_6_2200_440_1_2_840_840
     - TopVia1 2 cuts
     - 0.0424
     - 1.1983
     - 28.27
   * - TopMetal1 straps
     - VDD
     - 4,270
     - (1422.280, 151.200)-(1422.280, 158.760)
     - TopMetal1 2.20 um
     - 0.3766
     - 14.1222
     - 37.50
   * - TopMetal1 straps
     - VSS
     - 4,319
     - (1460.080, 154.980)-(1460.080, 161.340)
     - TopMetal1 2.20 um
     - 0.3519
     - 14.1222
     - 40.13
   * - strap pieces at the feed points
     - VDD
     - 224
     - (1422.280, 151.200)-(1422.280, 158.760)
     - TopMetal1 2.20 um
     - 0.3766
     - 14.1222
     - 37.50
   * - strap pieces at the feed points
     - VSS
     - 224
     - (1460.080, 154.980)-(1460.080, 161.340)
     - TopMetal1 2.20 um
     - 0.3519
     - 14.1222
     - 40.13
   * - Metal5 macro stripes
     - VDD
     - 3,528
     - (415.195, 729.540)-(439.480, 729.540)
     - Metal5 2.00 um
     - 0.0344
     - 1.7118
     - 49.72
   * - Metal5 macro stripes
     - VSS
     - 4,228
     - (1533.405, 461.160)-(1535.680, 461.160)
     - Metal5 2.00 um
     - 0.0251
     - 1.7118
     - 68.22
   * - macro grid vias, Via4
     - VDD
     - 3,264
     - (440.455, 1016.820) via4_5_2810_2000_4_6_480_480
     - Via4 24 cuts
     - 0.0254
     - 4.1083
     - 161.88
   * - macro grid vias, Via4
     - VSS
     - 3,808
     - (21.365, 461.160) via4_5_2810_2000_4_6_480_480
     - Via4 24 cuts
     - 0.0169
     - 4.1083
     - 242.65
   * - macro grid vias, TopVia1
     - VDD
     - 504
     - (61.480, 1149.120) via5_6_2200_2000_1_2_840_840
     - TopVia1 2 cuts
     - 0.0525
     - 1.1983
     - 22.80
   * - macro grid vias, TopVia1
     - VSS
     - 588
     - (1913.680, 461.160) via5_6_2200_2000_1_2_840_840
     - TopVia1 2 cuts
     - 0.0418
     - 1.1983
     - 28.65
   * - macro supply pins
     - VDD VDD!
     - 448
     - (415.195, 742.050)-(415.195, 759.780)
     - Metal4 2.81 um
     - 0.0392
     - 2.4051
     - 61.30
   * - macro supply pins
     - VDD VDDARRAY!
     - 2,560
     - (1347.945, 435.817)-(1347.945, 446.040)
     - Metal4 2.81 um
     - 0.0181
     - 2.4051
     - 132.84
   * - macro supply pins
     - VSS VSS!
     - 3,808
     - (21.365, 458.550)-(21.365, 461.160)
     - Metal4 2.81 um
     - 0.0318
     - 2.4051
     - 75.64

The worst Metal1 rail of the derivative lies in the spine between the macro
columns (VDD at y = 846.72 um, rows of 78% and 80% of cells). Its densest rows
(93% to 96% of cells) have margins of 7.7 (VDD) and 4.1 (VSS). The largest
feed point takes 0.77 mA (VDD), with four rows of feed points against the
base's five. The report's lines of the worst case:

.. code-block:: text

   Metal1 rails
   net              count  worst instance                                             layer          size current mA  limit mA   margin  result
   VDD             492567  (1044.865, 846.720)-(1045.125, 846.720)                    Metal1      0.44 um     0.0823    0.1883     2.29  pass
   VSS             541157  (174.555, 26.460)-(174.895, 26.460)                        Metal1      0.44 um     0.0588    0.1883     3.20  pass
        VDD worst rail at y 846.72 um serves ROW_220_2 (80% cells) and ROW_221_2 (78% cells), in the spine between the macro columns
        VDD worst piece with both nodes on the rail (1044.865, 846.720)-(1045.125, 846.720), 0.0823 mA, margin 2.29, in the spine between the macro columns

Clock and signal nets, compact-5
--------------------------------

Every net of the layout is judged, 55,028 in all: 1,631 clock tree nets (652
trunk, 979 leaf) and 53,397 signal nets. No element needed the figure from
the capacitance downstream of it.

.. list-table::
   :header-rows: 1

   * - element class
     - count
     - worst at (um)
     - size
     - current (mA)
     - limit (mA)
     - margin
     - worst net
   * - wire Metal2
     - 189,964
     - (1778.880, 209.370)
     - 0.200 um
     - 0.01138
     - 0.17118
     - 15.04
     - ``clknet_2_0__leaf_g_pad[3].u_pad_channel.u_pileup_resolver.u_tracked_list.g_entry[0].u_tail_clock_gate.gated_clk``
   * - wire Metal3
     - 103,893
     - (1802.640, 206.220)
     - 0.200 um
     - 0.01138
     - 0.17118
     - 15.04
     - ``clknet_2_0__leaf_g_pad[3].u_pad_channel.u_pileup_resolver.u_tracked_list.g_entry[0].u_tail_clock_gate.gated_clk``
   * - wire Metal4
     - 20,434
     - (1614.240, 1047.270)
     - 0.400 um
     - 0.04227
     - 0.34236
     - 8.10
     - ``memory_clock_2_0``
   * - wire Metal5
     - 14,539
     - (432.380, 1048.530)
     - 0.400 um
     - 0.04227
     - 0.34236
     - 8.10
     - ``memory_clock_2_0``
   * - driver stack Via1
     - 57,279
     - (1070.880, 845.880)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``
   * - driver stack Via2
     - 28,820
     - (1070.880, 845.880)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``
   * - driver stack Via3
     - 2,835
     - (1070.880, 845.880)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``
   * - driver stack Via4
     - 716
     - (287.520, 330.120)
     - 1 cut
     - 0.00880
     - 0.17118
     - 19.46
     - ``net16163``
   * - via Via1 1 cut
     - 115,572
     - (408.480, 1048.740)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``
   * - via Via2 1 cut
     - 124,439
     - (408.480, 1048.740)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``
   * - via Via3 1 cut
     - 20,064
     - (408.480, 1048.740)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``
   * - via Via4 1 cut
     - 12,124
     - (902.400, 378.840)
     - 1 cut
     - 0.01034
     - 0.17118
     - 16.55
     - ``net16673``
   * - trunk Via4
     - 2,992
     - (408.480, 1048.740)
     - 1 cut
     - 0.04227
     - 0.17118
     - 4.05
     - ``memory_clock_2_0``

As in the base, the weakest elements are the single cuts of the memory clock
net ``memory_clock_2_0``, margin 4.05, and the worst signal net has a margin
of 16.6.

.. code-block:: text

   driver stack Via1        57279  1070.880   845.880 Via1      1 cut        0.04227   0.17118    4.05  whole net   memory_clock_2_0
   trunk Via4                2992   408.480  1048.740 Via4      1 cut        0.04227   0.17118    4.05  whole net   memory_clock_2_0
   worst margin of the clock tree nets: 4.05, via Via1 1 cut of memory_clock_2_0 at (408.480, 1048.740) um (whole net)
   worst margin of the signal nets: 16.55, wire Metal4 of net16673 at (902.400, 392.700) um (whole net)

Bad inputs
----------

``make em`` runs each part's runner on the layout it judged, and CI runs their
hand-written cases. On both layouts every case was refused with its own
message: the window's 15 cases; the grid's hand-written cases and, on the
layout, every Metal1 rail narrowed to 0.10 um; the nets' hand-written cases
and, on the layout, every rate five times over (8 elements over their limit
on route-17 and 9 on compact-5).
