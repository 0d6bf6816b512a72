Compact derivative
==================

The compact derivative is the netlist of release 2.0 in the outline of the
specification's section *Compact derivative*: a core of 2,105.76 ×
1,307.88 um and a die of 2,125.92 × 1,330.56 um (2,828,664 um², 1.598:1),
65.1% of the core at the floorplan. Each attempt below was built with
``make VARIANT=compact`` and judged at placement and global route before its
detailed route.

compact-1: the planned floorplan
--------------------------------

The first build took the planned column stack (75 rows of lane pitch, a
92.16 um channel, a band of 351.54 um) with the base's flow settings and a
placement density of 0.68. It was built in a working folder from commit
a64c1fb, placed at 6 threads and taken from the clock tree on at 8.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - 65.1% utilization, every floorplan check passes (die area, aspect and
       grid included)
   * - placement, ideal clocks
     - setup +0.503 ns at the slow corner; a global route without a tree
       overflows nowhere (Metal2 37.4%, Metal3 41.7%, Metal4 7.3%, Metal5
       12.0% used)
   * - placement, region densities
     - band west 0.47, band centre 0.63, band east 0.49, spine 0.54, lane
       channels 0.51 to 0.54
   * - clock tree
     - sinks 1.814 to 2.373 ns estimated, front-end branch 2.06 ns; setup
       +0.041 ns after repair (``dac_baseline``)
   * - global route
     - no overflow (Metal2 55.2%, Metal3 51.4%, Metal4 20.0%, Metal5
       21.3%), setup +0.040 ns (``dac_baseline[3]``), 114 hold buffers
   * - detailed route
     - 13,536 violations after the first pass, none after the last
   * - final layout
     - 0.876 mm² of cells; band west 0.51, band centre 0.69, band east 0.53,
       spine 0.63, lane channels 0.64 and 0.65
   * - front-end report
     - DAC outputs +0.053 ns (``dac_baseline[20]``), launched at 2.050 ns

The units took the regions that the specification gives them. Pads 0 and 3
stayed under the columns (pad 0 at x = 113 to 589 um, pad 3 at 1,524 to
2,070 um, both below y = 350 um), and pads 1 and 2 took the band's centre
(x = 656 to 1,076 and 1,140 to 1,567 um). The register file lay along the
band's north edge and the spine's south end (y = 104 to 697 um).

Its sign-off run (signoff-14) failed four checks. Each failure had its own
cause.

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause
     - change
   * - ``clocks``, clock-pin slew at the typical corner
     - 178.6 ps at 12 pins of lane 0, limit 150 ps
     - the tree builder hung sinks of the lane 0 and lane 1 channels on one
       leaf (loads 443 um apart across ``bank_b1`` and ``bank_a0``), and two
       such leaves, driven by ``sg13g2_buf_16``, ran their wire over the
       macros
     - a clock net whose loads lie more than 200 um apart across the rows is
       split at its widest gap, and the far part gets a copy of the driver on
       the same input net, which keeps its arrival level (``LEAF_SPAN_UM``)
   * - ``slack``, output hold in shift
     - −0.105 ns at ``scan_out[4]`` from ``u_register_port.reset_done``,
       at every corner
     - no repair times a shift path at a port (*Shift hold of release
       2.0*), and the chain's last register sat near its pin
     - a ``sg13g2_dlygate4sd3_1`` in front of every ``scan_out`` buffer
       (``SCAN_OUT_DELAY_CELL``)
   * - ``slack``, setup at the slow corner
     - −0.074 ns from ``g_queue[1]`` to ``g_queue[0]``'s ``read_pointer[2]``,
       2 of 10,988 endpoints
     - a path through the hit merger in the denser spine, launched on a late
       leaf (2.23 ns) and captured on an early one (1.85 ns), with three
       placement buffers of drive 1 in a row; the repair at global route
       stopped at +0.040 ns against its 0.2 ns margin
     - setup repaired to 0.3 ns (``SETUP_SLACK_MARGIN``)
   * - ``parasitics``
     - one of 55,123 loaded nets, ``spare_c02_r01_tie1_lo``, extracted in
       two parts
     - the router's wiring of that tie net is one shape in the layout but
       two separate paths in the database, so the extraction sees a net
       open between a spare ``nand2`` and its tie cell; LVS passes
     - none in the flow; it is watched in the next build

compact-2: the release build
----------------------------

The second build is the release build of release 2.1: a clean clone with an
empty build folder, ``make VARIANT=compact signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, beside the base's own release build (route-16) at
the same thread count. The floorplan and placement ran at commit 77ca738,
which holds the scan-output delay cells and the setup margin. The first tree
of that commit split the wide clock nets onto a buffer level more, which made
the latest sink 0.11 ns later (2.497 against 2.389 ns) and took the
front-end branch and the DAC outputs with it (setup −0.122 ns after the
tree), so the build was stopped there. Commit 2547873 moves the far loads
onto a copy of the driver instead, and the build went on from the tree with
it. Only test files changed after that, before the checks ran. The stages
that ran are those that an empty folder at 2547873 runs, since each stage
reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 10 nets split, each moving 1 to 6 loads to a copy of its driver, and
       one left as it was because its driver's input net was full; sinks
       1.815 to 2.369 ns estimated, front-end branch 2.067 ns; setup
       +0.017 ns after repair (``dac_baseline[8]``), 2,213 hold buffers
   * - global route
     - no overflow (Metal2 55.8%, Metal3 52.1%, Metal4 20.2%, Metal5
       21.4%), setup +0.017 ns (``dac_baseline[8]``), 93 hold buffers
   * - detailed route
     - 13,865 violations after the first pass, none after the last
   * - final layout
     - 0.877 mm² of cells; band west 0.51, band centre 0.69, band east 0.53,
       spine 0.63, lane channels 0.63 to 0.65
   * - front-end report
     - DAC outputs +0.048 ns (``dac_baseline[19]``), launched at 2.031 to
       2.053 ns; ADC hold +0.171 ns at the fast corner
   * - stage times at 8 threads, sharing the machine
     - global placement 4 min, tree 2.5, global route 13, detailed route 15,
       final report 2.3

Its sign-off run (signoff-16) passed 30 checks. It failed ``rebuilt`` alone,
because the derivative's views were not yet committed, and ``record`` wrote
the configuration's first rows. The four failures of compact-1 are gone:
clock-pin slew 94.0 ps at the typical corner, setup +0.017 ns at the slow
corner (the DAC outputs, with every internal path above +0.1 ns in the flow's
extraction), shift hold +0.035 ns (``scan_in[4]``, and every ``scan_out``
above it), and every loaded net extracted whole.

The project's own checks passed on compact-2, and its release run release-8
at commit e77fc00, with the derivative's views committed, gave SIGNOFF PASS
with 32 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result on compact-2
   * - clock tree
     - insertion 2.349 ns, skew 0.446 ns over 5,030 sinks
   * - clock slew at every tree pin
     - 0.321, 0.234 and 0.244 ns at the slow, fast and typical corners
   * - trunk rule
     - 709 trunk nets, 40.4 mm on Metal4 and 62.6 mm on Metal5
   * - spares
     - 75 islands; reach 201.1 and 178.0 um; every island within 318.5 um of
       a free leaf load (``h00_00`` at the farthest, on the memory branch)
   * - scan flush and four-state reset
     - 1,532 shift cycles; reset passes on the RTL and the netlist
   * - power
     - 36.69 mW, 38.11 mW with the macros' enable states
   * - view checks
     - LEF, both Liberty models, both model comparisons and the front-end
       report pass; 32 bad inputs refused once the runner's covered-pin
       case no longer named the base's first south pin

The compact's clock tree
------------------------

compact-2 reached an insertion delay of 2.349 ns against the base's 2.119 ns,
in a smaller die, and its DAC outputs kept +0.017 ns. Its clock gates were
0.236 ns later than the base's already (mean 1.675 against 1.439 ns at the slow
corner, extracted). A trace of every clock gate's path up to the root on both
final layouts gave the cause:

- The tree builder pads each clock gate's branch and the register tree to the
  latest branch that it estimates. In compact-2 it inserted 76 delay buffers
  (57 in the base), and the register tree started 0.2 ns later (its top net at
  1.168 ns against 0.967 ns), behind 7 delay buffers against 5.
- The padded branches came out later than the branches that the builder had
  left unpadded. The latest sinks of compact-2 (2.34 ns) are registers of the
  template gates behind six delay buffers (about 0.7 ns), while the unpadded
  gates, the lanes' write gates, ended at 1.97 to 2.16 ns. The mean of the
  whole tree followed the padded branches.
- The lane channels' branches were a little slower than the base's (0.88 to
  0.92 ns from gate to register, against 0.78 to 0.84 ns), which set a
  later target to pad to.

The change to the upper tree is therefore to take the builder's delay buffers
out again where they overshoot. Set by ``TREE_TRIM`` in ``flow/compact.mk``,
the tree hook removes a delay buffer of the builder wherever every sink below
it still arrives no earlier than the tree's earliest sink, one buffer a path
per round, until none qualifies. The front-end branch is then set from the
tree's mean (``FRONT_END_LEAD_NS``), at most 0.10 ns ahead of it, and its last
stage is the buffer size that lands nearest three quarters of that lead.

Each trial ran the tree stage from compact-2's placement (``make
VARIANT=compact cts``, 4 threads), judged on the tree report (slow corner for
setup, fast corner in shift for hold, parasitics estimated from placement).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree mean / max
     - front end, lead
     - DAC setup
     - DAC shift hold
   * - compact-2's tree
     - none
     - 2.232 / 2.369 ns
     - 2.067 ns, 0.165 ns
     - +0.017 ns
     - +0.049 ns
   * - 1
     - trimming, branch aimed at half the lead
     - 1.964 / 2.242 ns
     - 1.950 ns, 0.014 ns
     - +0.146 ns
     - +0.159 ns
   * - 2
     - as 1, last stage a drive-1 buffer
     - 1.964 / 2.242 ns
     - 1.955 ns, 0.010 ns
     - +0.141 ns
     - +0.159 ns
   * - 3
     - as 1, last stage the buffer size that lands nearest
     - 1.965 / 2.243 ns
     - 1.876 ns, 0.089 ns
     - +0.220 ns
     - +0.131 ns

Trimming took 55 delay buffers out in four rounds and left the tree's earliest
sink where it was (1.815 ns), so the skew fell with the latest sink. A first
run of the scan ports' repair stopped on a constraint command that the timer
does not have (``reset_path``); ``unset_path_exceptions`` serves instead.

Trial 3 was taken to a routed layout twice, at 8 threads. compact-3 routed
trial 3's tree stage, and compact-4 ran the tree stage again with the scan
ports' fix below and routed it:

- compact-3 met every timing check of the sign-off command
  (``--only parasitics,slack,clocks,electrical``), with insertion 2.178 ns and
  skew 0.391 ns, but the DAC outputs had only +0.115 ns and the shift hold at
  ``scan_out[4]`` only +0.025 ns. One DAC bit (``dac_baseline[4]``) was
  0.1 ns later than every other: the repair after global routing had put a
  second buffer on it, which it read as faster. The other bits had +0.22 ns
  and more in the flow's extraction. The scan ports' repair had unset every
  exception to ``scan_out``, setup included, so the repair after global
  routing timed the shift outputs against the functional clock and replaced
  their delay cells by plain buffers.
- compact-4 held the nets from the DAC registers to their pins through the
  repair after global routing (``DAC_OUTPUTS_HELD``) and kept the setup false
  path to ``scan_out``. Its timing checks passed with DAC setup +0.219 ns, DAC
  shift hold +0.094 ns at the fast corner, every other shift hold at least
  +0.139 ns (the scan inputs' hops included), hold +0.104 ns in function at
  the fast corner, insertion 2.186 ns and skew 0.395 ns. Its clock gates
  arrive at 1.325 ns on average (compact-2: 1.675 ns), 21 of the builder's
  delay buffers remain, and the front-end registers lead the tree's mean by
  0.062 ns in the flow's extraction.

Neither trial had the decap hook. The release build has every setting.

compact-5: the release build of release 2.2
-------------------------------------------

The release build (*Release 2.2 build*) ran the derivative's settings of
commit 186186f and is byte-equal to compact-4 from its tree stage to its
final database and netlist. Signoff-18 passed every check but ``rebuilt``,
which waited for the new Liberty models, and release-10 passed them all.

.. list-table::
   :header-rows: 1

   * - figure
     - compact-2
     - compact-5
   * - insertion delay and skew (own check)
     - 2.349 and 0.446 ns
     - 2.186 and 0.395 ns
   * - clock gates, mean arrival
     - 1.675 ns
     - 1.325 ns
   * - tree's mean, front-end registers (flow's extraction)
     - 2.196 and 2.03 to 2.05 ns
     - 1.920 and 1.846 to 1.870 ns
   * - DAC setup in sign-off
     - +0.017 ns
     - +0.219 ns
   * - DAC shift hold, fast corner
     - +0.044 ns
     - +0.094 ns
   * - shift hold at the scan ports, fast corner
     - +0.035 ns (``scan_in[4]``)
     - +0.094 ns or more
   * - worst setup and functional hold
     - +0.017 and +0.072 ns
     - +0.219 and +0.104 ns
   * - clock slew at every tree pin, slow / fast / typical
     - 0.321 / 0.234 / 0.244 ns
     - 0.324 / 0.171 / 0.214 ns
   * - trunk nets
     - 709
     - 652
   * - nets split across a memory
     - 10
     - 3
   * - power, sign-off and corrected
     - 36.69 and 38.11 mW
     - 35.42 and 36.84 mW
   * - decap cells
     - 1.39 nF
     - 1.40 nF
   * - spares: reach and free leaf
     - 201.1 / 178.0 and 318.5 um
     - 189.2 / 166.9 and 318.5 um

The tie net that compact-1 extracted in two parts while LVS passed did not
recur: sign-off's ``parasitics`` check found every loaded net extracted whole
in compact-2, compact-3, compact-4 and compact-5, four builds after compact-1
and three distinct layouts, since compact-5 equals compact-4. Its cause in the
router's wiring is still not understood.
