Release 1.3 from an empty folder
================================

Release 1.3 was built again from a clean clone of commit 57f5b4e, with
``build`` pointing at an empty folder, by ``make signoff NUM_CORES=12``: the
base from the frozen RTL (run route-12), the change on it (run eco-2, at the
4 threads that ``flow/eco_pad_mask.tcl`` is pinned to), the views, the
sign-off command without ``--record`` (signoff-10, so that its ``record``
check compares every recorded figure with those of eco-1), the own checks and
the view checks. The release run then applied the release bars to the same
build (release-5). The build took 1 h 50 min, and make exited with 0.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (min:s)
   * - synthesis of the frozen RTL
     - 0:54
   * - floorplan, macros, taps and grid
     - 0:16
   * - global placement with scan, spares and detailed placement
     - 3:30
   * - clock tree and repair
     - 1:31
   * - global route and repair
     - 5:06
   * - trunk route
     - 0:47
   * - detailed route and fill
     - 13:05
   * - final database, parasitics and report of the base
     - 4:51
   * - reference synthesis of the change
     - 0:52
   * - the change (``flow/eco_pad_mask.tcl``)
     - 17:27
   * - final database, parasitics and GDS of the change
     - 5:04
   * - views, layout picture and path reports
     - 13:36
   * - sign-off command (signoff-10)
     - 28:44
   * - own checks
     - 7:18
   * - view checks with their bad inputs
     - 7:19

Equal to eco-1
--------------

Every database of the base from synthesis to the final stage is byte for
byte route-11's, except ``5_1_grt.odb``. That file differs in its bytes
while its DEF, its properties and the route guide written beside it are
equal, and the trunk stage that reads it gives a database equal byte for
byte to route-11's, so the difference stays inside the stored global route
and reaches nothing. The change's reference netlist, ``6_1_fill.odb``,
``6_final.odb``, netlist and list of used spares are equal to eco-1's, the
SPEF differs only in its date line, and the GDS differs only in its
timestamps (KLayout's layout comparison finds the two equal). The power
check's per-instance report and activity file are equal to release-4's.

Signoff-10 passed 32 checks, with lock and levels having nothing to judge in
the clone, and its ``record`` check passed all 20 recorded figures. Of the
102 figures in its report, 101 are equal to release-4's, and the one that
differs is the RTL simulation's run time (4.07 s against 3.74 s). Every
figure of the README's target table and of the release notes is therefore
unchanged:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.245 / +0.280
     - +1.227 / +0.219
     - +1.696 / +0.111
   * - shift
     - +3.225 / +0.180
     - +5.422 / +0.145
     - +6.508 / +0.058

Drop 0.19% (2.31 mV), power 50.68 mW, DRC 0, LVS clean, 0 cells added,
removed, moved or resized, 70 nets rerouted. The own checks gave insertion
delay 2.088 ns, skew 0.470 ns, all 652 trunk nets passing with spacing, the
spares passing with the used list (farthest cell 219.0 um from an unused
spare flip-flop), scan flush over 8 chains in 1,518 shift cycles, four-state
reset on the change's RTL and TopMetal2 spacing. The view checks passed with
all 32 bad inputs failing as they should.

Release run
-----------

The first release run (``signoff run signoff/loss_processor_eco.toml
--release -j 12 --out build/signoff/release_eco``) gave SIGNOFF PASS with 32
checks passed and ``lock`` not applicable, because the clone had no limits
folder beside it to compare with. Release-5 is the same command with that
folder in place.

Release-5 gave SIGNOFF PASS with 33 checks passed (lock, frozen, rebuilt, goals, faults 12 of 12 and record 20 of 20 among them; levels with nothing to judge). It took 17 minutes at 10 threads. The log's verdict lines are in ``runs/excerpts-1.3-empty.txt``.

Not run
-------

The base's own GDS is not built by ``make signoff``, since the hand-off is the
change's, so it was not compared. ``make four_state_netlist`` was not run on
this build. It fails on eco-1's netlist, which is equal to eco-2's.
