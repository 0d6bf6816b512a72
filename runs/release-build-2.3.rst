Release 2.3 build
=================

Release 2.3 rebuilt both layouts on the mended drain RTL of commit 3f988ab,
side by side from one empty build folder in a working checkout whose flow
inputs were those of 3f988ab: the base by ``make final views picture paths
decaps cts NUM_CORES=8`` (route-18) and the compact derivative by the same
targets with ``VARIANT=compact NUM_CORES=6`` (compact-6). Synthesis gave
41,745 standard cells without buffers and 0.602 mm² of cell area, against
41,174 and 0.593 mm² before the mend, and the two configurations' netlists
are byte-equal. The base reached its routed database in 58 minutes and the
derivative, with two fewer threads, in 81.

A net read in parts
-------------------

The first sign-off run of route-18, signoff-19, failed ``parasitics`` at all
three corners on one of 55,689 loaded nets:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 55689 loaded nets have no or partial parasitics (unrouted or open?): spare_c08_r05_tie3_lo

The net ties the inputs of two spare inverters, a ``nor3`` and a ``nand3`` of
island c08_r05 to its ``tielo`` cell. In the wire that the detailed router
wrote, the branch to the pin of ``spare_c08_r05_inv1`` starts at that pin and
ends on a point of the main tree, on Metal2 at (1291.68, 841.26) um, without
a junction there. The shapes touch, so the layout and LVS see one net, but
the extraction builds two networks, and the SPEF of route-18 gave the
inverter's pin a network of its own (one resistor, 26 Ω) with no path to the
driver. It is the fault that compact-1 showed on ``spare_c02_r01_tie1_lo``
(*Compact derivative*), now seen a second time, on the base.

Routing the net again was tried first, on the routed database with the
trunks held as the trial change holds them. The detailed router reported
errors on wires of other nets that it read back as non-orthogonal
(``DRT-1010`` on ``beam_permit`` and ``_051143_``), and the run was stopped
and that way dropped. Commit b1aebb6
instead writes the net's wire again from its own shapes. The fill step of
this flow is a copy of the routed database, and its hook
(``flow/route_repair.tcl``) takes the nets that ``flow/split_nets.tcl`` lists
from an extraction of the routed database in a session of its own, reads
each net's shapes from a DEF of the block, and encodes them as a tree from
the driver's pin, every branch joined where it starts. After the final
report the same script must find no such net in the final database.

.. list-table::
   :header-rows: 1

   * - database
     - nets read in parts
   * - route-18, routed (``5_route.odb``)
     - 1, ``spare_c08_r05_tie3_lo``; the script fails with ``FAIL_ON_SPLIT``
   * - route-18, final after b1aebb6
     - 0
   * - compact-6, routed and final
     - 0

The rebuilt net has the same wiring, vias and patches shape for shape as the
router's (compared on DEFs of the block written before and after the step),
and no other net of the DEF changed. The base's LEF abstract and both Liberty
models came out byte-equal to those of the first final step. The
derivative's final steps ran again at b1aebb6 with no net to rebuild, and its
final database and netlist are byte-equal to the first ones, as are its LEF
abstract and Liberty models. Its SPEF and GDS were written again from that
database and were not compared with the first ones, since both hold the date
of their writing.

Sign-off and own checks
-----------------------

Signoff-20 (``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on route-18
after b1aebb6) and signoff-21 (``make VARIANT=compact signoff
SIGNOFF_ARGS=--record NUM_CORES=6`` on compact-6) each gave SIGNOFF PASS with
31 checks passed, faults 17 of 17 among them, and wrote the new figures to
``runs/signoff.csv``. The power breakdown, the own checks and the view checks
followed in the same commands and passed. At commit 9404948, which holds the
recorded figures, release-11 (``signoff run signoff/loss_processor.toml
--release -j 3 --out build/signoff/release_base``) and release-12 (the
derivative's configuration, ``-j 4 --out build/signoff/release_compact``) ran
in the same build with output folders of their own, so that the sign-off
folders that the own checks read stayed those of signoff-20 and signoff-21.
Each gave SIGNOFF PASS with 32 checks passed, record 20 of 20 among them.

.. list-table::
   :header-rows: 1

   * - figure
     - base, route-17
     - base, route-18
     - derivative, compact-5
     - derivative, compact-6
   * - setup, func, slow corner (ns)
     - +0.157
     - +0.143 (``dac_baseline[14]``)
     - +0.219
     - +0.234 (``dac_baseline[12]``)
   * - hold, func, fast corner (ns)
     - +0.077
     - +0.057
     - +0.104
     - +0.128
   * - hold, shift, fast corner (ns)
     - +0.019
     - +0.071 (``scan_out[4]``)
     - +0.094
     - +0.100 (``dac_baseline[17]``)
   * - power on the workload, and with the macros' enable states (mW)
     - 35.97, 37.39
     - 36.19, 37.61
     - 35.42, 36.84
     - 35.45, 36.87
   * - worst static drop
     - 0.08%
     - 0.08% (1.00 mV, ``VDD``)
     - 0.16%
     - 0.12% (1.49 mV, ``VSS``)
   * - clock insertion delay and skew (ns)
     - 2.119, 0.457
     - 2.130, 0.475
     - 2.186, 0.395
     - 2.088, 0.451
   * - clock slew at every tree pin, worst (ns)
     - 0.260
     - 0.216
     - 0.324
     - 0.209
   * - placed cell area (um²)
     - 880,577
     - 888,519
     - 872,703
     - 879,487

The base's worst func hold is now a new path of the mend: from a lane's
``w_set`` register through the gate of one macro's write data to the
macro's data pin (``u_histogram_engine.g_lane[0].u_bank_lane.w_set`` to
``bank_a0`` ``A_DIN[61]``), +0.057 ns at the fast corner. The base's shift
hold of +0.019 ns at ``scan_in[5]``, open since release 2.0, is now +0.071 ns
at ``scan_out[4]``, with no setting of the base's flow changed, so the
gain comes with the new netlist's placement and tree. The mutant draw of the mended RTL in both runs caught 29 of
30 and 20 of 20, with mutant 5 the only survivor.

Electromigration
----------------

``make em`` ran in ``make checks`` of both configurations, on each sign-off
run's drop run and workload, with the method and limits of *Electromigration
at end of life*. Every element of both layouts passes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-17
     - route-18
     - compact-5
     - compact-6
   * - current factor of the sustained window
     - 1.1852
     - 1.1847
     - 1.1865
     - 1.1866
   * - worst Metal1 rail margin
     - 2.47 (``VSS``)
     - 2.16 (``VSS``)
     - 2.29 (``VDD``)
     - 2.87 (``VDD``)
   * - worst clock net margin, a single Via1 cut of ``memory_clock_2_0``
     - 4.04
     - 3.99
     - 4.05
     - 4.38
   * - worst signal net margin
     - 20.05
     - 25.49
     - 16.55
     - 20.23
   * - elements and nets judged
     - 673,421 of 55,158
     - 681,893 of 55,712
     - 693,671 of 55,028
     - 694,921 of 55,500
