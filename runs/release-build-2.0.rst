Release 2.0 build
=================

Release 2.0 was built three times. A working build in the session's own
folder (route-13) judged the RTL and the layout measures together before the
spare-leaf reservation was in the flow. A clean clone of commit 36ed17e with
an empty build folder (route-14) then built the release flow, and a clean
clone of commit c3e5753 with another empty build folder built it again by
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` (route-15), which the
release run judged (release-6). Route-15's databases, netlist, DEF and views
are byte for byte those of route-14, apart from the global-route database's
binary form and the SPEF's date line, so the figures of either stand for both.

Working build, route-13
-----------------------

Route-13 had the RTL of release 2.0 and the lighter tree, the islands that
serve logic, the tied spare clocks and the chain order, but no reserved leaf
loads. Its sign-off (signoff-11) passed 29 checks and failed three:

- ``rebuilt``, since the committed views were still those of release 1.3;
- ``record``, since the recorded figures were those of release 1.3 (power
  36.191 mW against 50.673 mW);
- ``electrical``: one pin over the slew limit at the slow corner.

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst _123919_/B2 1.027 ns (at most 1)

The net (``net14539``, a ``sg13g2_buf_4`` driving one pin 442 um away) carried
398 fF in the extraction, the wire of a detour about four times its length.
Route-14, whose tree differs by the reserved loads, routed the same net with
153 fF, and its worst data slew is 0.876 ns, so no repair was needed there.

The spare check then found 44 of 98 islands farther than 150 um from a free
load on an ungated ``core_clk`` leaf (904 um at the farthest), since the
clock gates of release 2.0 leave only 178 of 958 leaves ungated. That led to
the reserved loads of the tree stage and to the stated limit of 400 um
(*Spare cells of release 2.0* in the specification).

Release builds, route-14 and route-15
-------------------------------------

The first clean build of route-14 stopped at the tree stage:

::

    reserved leaf loads tied low: 98, leaves left without a load: 12
    [ERROR EST-0104] inconsistent parasitics state

The tree hook changes the netlist after the stock step has estimated the
parasitics, so the hook now estimates them again (commit 36ed17e), and the
build was started again from an empty folder. Route-14's sign-off
(signoff-12) passed 29 checks and failed ``rebuilt`` (old views) and
``faults``, whose new planted fault lacked the line that names it a
deliberate test bug. The own checks on route-14 then showed three faults of
the project's scripts, each fixed before route-15 reached the step that runs
it:

- the clock tree and clock slew checks required extracted parasitics on the
  12 leaf nets that drive no load (commit c3e5753);
- the power breakdown required a clock pin on every spare flip-flop
  (commits 06b62dc and ed4d7d4);
- the spare check left out the SRAM clock leaves, and five islands in the
  memory channels were 443 to 589 um from a free register leaf. With those
  leaves counted the farthest island is 369.1 um away (commit f8b29d5).

Commits f8b29d5 and ff4d197 (the fault's first line) change only the spare
check, its case and the planted fault, and were pulled into route-15's clone
during its trunk and detailed routes, before any step that reads them.

.. list-table::
   :header-rows: 1

   * - stage of route-15
     - wall time (min:s)
   * - synthesis
     - 1:13
   * - floorplan, macros, taps and grid
     - 0:20
   * - global placement with scan, spares and detailed placement
     - 6:10
   * - clock tree with the reserved loads, and repair
     - 2:20
   * - global route and repair
     - 6:10
   * - trunk route
     - 2:01
   * - detailed route and fill
     - 19:08
   * - final database, parasitics, report and GDS
     - 5:00
   * - views, layout picture and path reports
     - 14:24
   * - sign-off command (signoff-13)
     - 34:10
   * - power breakdown, own checks and view checks
     - 25:46

The build shared the machine's 15 cores with the trial change and the checks
of route-14, so its times are longer than a build alone would take.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.157 / +0.272
     - +1.176 / +0.185
     - +1.661 / +0.077
   * - shift
     - +4.196 / +0.077
     - +5.949 / +0.080
     - +6.832 / +0.019

The worst setup path is the DAC output ``dac_baseline[12]``, and the worst
hold path a scan input (``scan_in[5]`` to a template register's scan data
pin) at the fast corner in shift mode.

.. list-table::
   :header-rows: 1

   * - check
     - route-15
   * - clock tree: insertion delay, skew
     - 2.119 ns, 0.457 ns over 5,030 sinks
   * - clock slew, worst slow, fast, typical
     - 0.260, 0.197, 0.219 ns
   * - trunk rule
     - 679 trunk nets pass
   * - spares
     - 98 islands; farthest cell 210.0 um from a spare flip-flop and 198.3 um
       from a spare gate; every island within 369.1 um of a free leaf load
   * - scan flush
     - 8 chains, 1,532 shift cycles
   * - four-state reset
     - passes on the RTL and on the final netlist
   * - threshold bench on the netlist
     - 6 runs pass
   * - tied clock and spare leaf cases
     - fail as they should
   * - TopMetal2 spacing
     - passes, nothing drawn on TopMetal2
   * - power
     - 35.97 mW, 37.39 mW with the macros' enable states
   * - drop
     - 1.01 mV on ``VDD``, 0.81 mV on ``VSS``
   * - DRC, LVS
     - 0 markers, clean

Release run
-----------

``make signoff`` exited with 2 after 1 h 56 min, because signoff-13 failed
``rebuilt`` alone, while the power breakdown, the own checks and the view
checks passed. The views, the layout picture and the record of signoff-13 were
then committed (commit 6af973a) and pulled into the clone, and the release run
judged the same build with the limits folder beside the clone:

::

    signoff run signoff/loss_processor.toml --release -j 8 --out build/signoff/release
    SIGNOFF PASS loss_processor: 32 passed; not applicable: frozen, levels

The lock, rebuilt (LEF and both Liberty models equal to route-15's), goals
(power 35.97 mW, at most 40), faults (13 of 13) and record (20 of 20 within
tolerance) checks are among the 32. The release run took 36 minutes, the
trial change's sign-off running beside it.

