Release notes
=============

Releases
--------

Each release is built from an empty build folder with ``make signoff`` at
the thread count of its release build: ``NUM_CORES=8`` for releases 2.0 to
2.3, ``NUM_CORES=12`` for the earlier ones and ``NUM_CORES=6`` for the
derivative of release 2.3. Releases up to 2.2 were built in a clean clone of
their commit, and release 2.3 in a working checkout with the flow inputs of
its commits (*Release 2.3*). Release 2.4 writes release 2.3's Liberty models
again in that build folder (*Release 2.4*). The compact derivative is built with
``make VARIANT=compact signoff NUM_CORES=8``, and release 1.3 builds the base
and then the change. Each is judged there with
``signoff run signoff/loss_processor.toml --release``, the derivative with
``signoff/loss_processor_compact.toml`` and release 1.3 with
``signoff/loss_processor_eco.toml``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout
     - what it adds
     - release run
   * - 2.4
     - ef56ced
     - route-18 (base), compact-6 (compact), release 2.3's
     - Liberty models that count from the pins
     - release-13 and release-14, SIGNOFF PASS
   * - 2.3
     - 9404948
     - route-18 (base), compact-6 (compact)
     - the drain at one record a cycle, the drain-rate bench, the fill step
       that writes again a wire read in parts
     - release-11 and release-12, SIGNOFF PASS
   * - 2.2
     - ac665fa (the base judged at 8999819)
     - route-17 (base), compact-5 (compact)
     - electromigration check, the derivative's earlier tree, frequency
       headroom
     - release-9 and release-10, SIGNOFF PASS
   * - 2.1
     - e77fc00
     - route-16 (base), compact-2 (compact)
     - the compact derivative, overflow and gate-activity benches, shared test
       helpers
     - release-7 and release-8, SIGNOFF PASS
   * - 2.0
     - 6af973a
     - route-15
     - pad mask in the RTL, workload power under 40 mW, unclocked spares,
       chains ending on reset registers
     - release-6, SIGNOFF PASS
   * - 1.3
     - b16ff92
     - eco-1 (the change on route-11)
     - ``PERMIT_PAD_MASK``, in metal on spare cells
     - release-4, SIGNOFF PASS
   * - 1.2
     - 6bcc92f
     - route-11
     - 103 spare-cell islands in the base layers
     - release-3, SIGNOFF PASS
   * - 1.1
     - 4bb03cb
     - route-10
     - clock trunks routed first, trunk rule met
     - release-2, SIGNOFF PASS
   * - 1.0
     - f048116
     - route-8
     - first closure and hand-off views
     - release-1, SIGNOFF PASS

The ``lock`` check of releases 1.0 to 1.3 compares them against today's
limits and testbench, which hold the mask test and the power limit of release
2.0, so it fails for each of them, and so does the power goal. At release
2.0's commit ``lock`` fails on one file alone, the derivative's limits, which
that commit does not hold.

The RTL is frozen at commit 3f988ab, the drain mend of release 2.3 (release
2.0 froze it first, at 2b18d68), and ``rtl/frozen.sha256`` holds its hashes,
which CI checks. Its synthesis at ``TRACKED_PULSES`` = 2 gives 41,745 standard
cells without buffers (41,465 planned, the first synthesis of release 1.0) and
0.602 mm² of standard-cell area beside 1.201 mm² of macros, 52.2% of the core
that the flow holds fixed since release 1.0 (2,348.16 × 1,470.42 um, die
2,368.32 × 1,493.10 um). The compact derivative puts the same netlist,
synthesized to a byte-equal file, in a core of 2,105.76 × 1,307.88 um, which
it fills to 65.5%. Later RTL changes need a reason from a report, a review or
a failing test.

Release 2.4
-----------

Release 2.4 gives both layouts' Liberty models from the pins. The layouts,
the RTL, the constraints, the flow and the limits are those of release 2.3,
and the LEF abstracts are unchanged.

What changed from release 2.3:

- Views (commit ef56ced): the constraints drive every input, the clock pins
  among them, through an ``sg13g2_buf_4``, and release 2.3's models held
  that buffer's delay into each pin net, which a chip driving the pins with
  its own driver counts again. The view writer now takes it out of every
  figure. On the clock pins it is 52.7 ps at the slow corner and 22.6 ps at
  the fast corner, so every clock-to-output arc is that much earlier, and
  release 2.3's fast model had made output hold at the chip read 22.6 ps
  better than the block gives. Input setup arcs moved by −62.8 to +21.3 ps
  and hold arcs by −28.8 to +5.5 ps over both layouts and corners.
- Checks: ``scripts/check_liberty.tcl`` takes the driver out of the block's
  figures its own way, and ``scripts/compare_model.tcl`` drives the model's
  pins with the constraints' driving cells, derated as in the flat block, so
  the model's input capacitance is now exercised. A fast model that still
  holds the clock driver is a new bad input that both refuse.
- Documents: the specification's models, the integration notes' *Views and
  timing model* and the insertion delay from the pin, the verification
  document's own checks; and the specification's header edge after a first
  turn of one or two samples and the interface description's floor on the
  access edge after core reset (commit c5cb033).

The run record *Release 2.4 build* gives the cause, the figures of both
layouts' view checks and the release runs.

.. list-table::
   :header-rows: 1

   * - check on release 2.4's models
     - route-18
     - compact-6
   * - ``check_liberty.tcl``, slow and fast
     - pass, largest difference 2.1 ps
     - pass, 3.8 ps
   * - ``compare_model.tcl``, slow
     - pass, largest difference 3.8 ps
     - pass, 9.2 ps (``reg_addr[5]`` hold)
   * - ``compare_model.tcl``, fast
     - pass, largest difference 2.8 ps
     - pass, 4.4 ps
   * - bad inputs of the view checks
     - 34 of 34 refused
     - 34 of 34 refused

Open items of release 2.4:

- The delay taken out of each arc is the arrival at the pin net's load less
  that at the port, so it also holds the port wire's delay to that load,
  0.0 ps at four digits on the clock pins and not measured apart on the
  data inputs.
- A Liberty pin holds one lumped capacitance. The comparison, in which the
  driving cells see the model's pins that way, leaves up to 9.2 ps
  (``reg_addr[5]`` of compact-6, slow corner), against a tolerance of 10 ps.
- Setup and hold are scalars at the slew of an ``sg13g2_buf_4``.
- ``duplicates`` pairs the new bad input with the slow-arc bad input, which
  has the same shape.
- Every open item of release 2.3 below, since its layouts are release 2.4's.

Release 2.3
-----------

Release 2.3 mends the readout drain, which now gives one record a cycle as
the specification requires, and rebuilds both layouts on the mended RTL. The
limits and the locked testbench are unchanged.

What changed from release 2.2:

- RTL (commit 3f988ab): the header of a frame is offered from the cycle in
  which record 0 reaches its read data register, so no idle cycle follows
  it, and each macro of a lane takes the lane's sum as write data only in
  its own lane write, so the drain's zero writes share cycles with lane
  writes of the acquiring set and no drain read waits for them. The RTL
  hashes were taken again, and synthesis gives 41,745 standard cells
  without buffers (41,174 in release 2.2).
- Tests: the drain-rate bench, an extra bench of both configurations with
  six runs, and its runner in CI; two planted faults, one for each half of
  the mend; the bench's ``deep`` run catches mutant 12 (*Drain rate* in the
  verification document).
- Flow (commit b1aebb6): the fill step writes again, from its own shapes,
  the wire of each net that the extraction reads in parts, and the final
  database must have none (``flow/split_nets.tcl``,
  ``flow/route_repair.tcl``). Route-18 had one such net.
- Documents: the interface description gives the edges of the counters and
  status bits, of the resets and of the drained-set rule, the specification
  the edges of the sum clears, the merger and the header, and the
  integration notes capture with one clock at a time.

Both layouts were built from an empty build folder in one working checkout
whose flow inputs were those of commit 3f988ab, the base at ``NUM_CORES=8``
(route-18) and the derivative beside it at ``NUM_CORES=6`` (compact-6), and
their final steps again at b1aebb6. The run record *Release 2.3 build*
gives the builds, the sign-off runs and the figures. From the empty build
folder the base reached its routed database in 58 minutes and the derivative
in 81, side by side, and each sign-off command with its power breakdown, own
checks and view checks took about 100 minutes more, with other runs sharing
the machine. Release-11 judged the base and release-12 the derivative at
commit 9404948, each with its own output folder in the same build, and the
documents were brought up to date after them.

Open items of release 2.3:

- The drain-rate bench fills the class 3 counts to 66 in one frame of set A
  only, so it sets bit 6 of a class 3 count in set A alone and no count bit
  above bit 6.
- The detailed router's cause for a branch that ends on another branch
  without a junction is not known. The fill step now rewrites such a wire,
  and routing the net again on the routed database failed on other nets'
  wires (*Release 2.3 build*).
- The derivative's utilization at the floorplan is 65.5%, above the 65.2%
  of its plan, since the mend added cells. Its die area is unchanged.
- Both layouts were built in one working checkout with the flow inputs of
  3f988ab and not in a clean clone, and the derivative at six threads where
  release 2.2 used eight.
- ``duplicates`` pairs the drain-rate bench with the other extra benches and
  the locked testbench (ports, instance and register tasks).
- Carried over from release 2.2: the electromigration assumptions (current
  exponent 2, activation energy 0.9 eV), RMS and peak currents not judged,
  single-cut vias at a margin of about 4, the derivative's decap density,
  its DAC nets held through the repair after global routing, the DAC
  headroom's dependence on how the front-end budgets scale, power figures
  as estimates with a typical-only SRAM model, mutant 5, the overflow bench
  on the RTL alone, the free-leaf rule counting the SRAM clock leaves, and a
  ``HIT_THRESHOLD`` write one edge later than in release 1.3.

Release 2.2
-----------

Release 2.2 adds an electromigration check at end of life for both layouts,
rebuilds the compact derivative with an earlier clock tree, states the
block's frequency headroom, and closes open items of release 2.1. The limits
and the locked testbench are unchanged. The base stays as released: rebuilt
from an empty folder (route-17), its netlist and its placed, tree, routed and
final databases are byte-equal to route-15's.

What changed from release 2.1:

- Electromigration: ``make em`` judges the supply grid on the drop run's
  currents, scaled to 1.32 V and to the workload's sustained window, and
  every clock and signal net on its average current in each direction, with
  the driver's via stack and the trunks' Via4 cuts apart. The limits are the
  kit's, derated to 15 years at 125 °C by Black's law with the project's
  assumed exponent and activation energy (specification, *Electromigration*).
  It runs in ``make checks`` of each configuration, and its three parts meet
  their bad inputs in CI.
- The derivative's clock tree: the tree builder's delay buffers are taken out
  where they overshoot, the front-end branch follows the tree's mean, the
  clock split takes only nets that a memory parts, the scan ports' shift hold
  is repaired at the tree stage, and the DAC output nets are held through the
  repair after global routing. Each setting is off for the base. The tree
  stage reports latency by group with the DAC and ADC slack (``make cts``).
- Reports: ``make headroom`` (frequency headroom by path class),
  ``make pad_channels`` (pad-channel spans and input driver delays) and
  ``make decaps`` (decap cells by region), each with bad inputs.
- Tests: the gate activity bench checks that the first hit after every core
  reset writes tracked-list entry 0, which the specification now states.
- Documents: specification sections *Electromigration* and *Frequency
  headroom*, the derivative's settings; the integration notes' headroom
  table, the pad-channel figures from the script, and the derivative's
  section from compact-5; design review rows G1 to G5 and L1 to L5; run
  records *Electromigration at end of life* and the derivative's rebuild in
  *Compact derivative*.

The base's flow did not change after commit 6cde429, where its release build
was taken, and the derivative's after 186186f. Release-9 judged the base at
8999819 and release-10 the derivative at ac665fa, each in a clean clone with
the build folder of its release build. The run record *Release 2.2 build*
gives the two builds and their steps.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - route-17, signoff-17
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of
       6cde429 with an empty build folder
     - byte-equal to route-15 (netlist, placed, tree, routed and final
       databases); SIGNOFF PASS with 31 checks passed and its 18 recorded
       figures equal to signoff-13's; power breakdown 35.97 and 37.39 mW;
       own checks with ``make em``, and view checks, pass
   * - compact-5, signoff-18
     - ``make VARIANT=compact signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in
       a clean clone of 6cde429 with an empty build folder, beside route-17,
       and from global routing on at 186186f
     - byte-equal to compact-4 from the tree stage on; SIGNOFF FAIL on
       ``rebuilt`` alone (new Liberty models not yet committed) with 30
       checks passed; power breakdown 35.42 and 36.84 mW; own checks and view
       checks pass, ``make em`` and the power check again on release-10's
       results
   * - release-9
     - ``signoff run signoff/loss_processor.toml --release -j 6`` at 8999819
       on route-17
     - SIGNOFF PASS with 32 checks passed
   * - release-10
     - ``signoff run signoff/loss_processor_compact.toml --release -j 6`` at
       ac665fa on compact-5
     - SIGNOFF PASS with 32 checks passed (lock, rebuilt of the derivative's
       new models, goals, faults 15 of 15 and record 20 of 20 among them)

From an empty build folder at 8 threads, with the derivative built beside it,
the base (route-17) took 42 minutes to its GDS, 13 for the views and the path,
tree and decap reports, 31 for the sign-off command, 2 for the power
breakdown, 16 for the own checks with ``make em`` and 10 for the view checks.
The derivative (compact-5) took 8 minutes from its sources to its clock tree,
25 from its global route to its GDS, 15 for the views and reports and 34 for
the sign-off command. Other runs shared the machine throughout.

The hand-off documents were reorganized after the release runs, at commit
a4d605a: the README was brought back to a short form, and the tables that it
held went to the integration notes, the release notes and the verification
document. From 667254f the electromigration and timer reports name the files
that they read relative to the repository, and from 4ab5948 CI checks the
README's links, titles, ``make`` targets and paths. No input of the layout
flow changed after these commits, so neither layout was rebuilt. The
front-end report, which ``flow/front_end_report.tcl`` writes from the final
database, differs only in the file names of its header, at both corners on
route-17. ``make em`` ran again on both layouts and ``make headroom`` and
``make pad_channels`` on route-17, with figures unchanged (*Release 2.2
build*).

Still open:

- The base keeps its shift hold of +0.019 ns at ``scan_in[5]``. The scan
  ports' repair at the tree stage is a setting of the derivative, and the
  base stays as released (route-15).
- The electromigration result rests on two assumptions, a current exponent
  of 2 and an activation energy of 0.9 eV, since the kit's documents give
  neither. RMS and peak currents are listed and not judged, since the kit
  gives no limit for them: the memory clock nets reach about 0.8 mA RMS
  through single cuts whose DC limit is 0.17 mA. The activity comes from a
  run without cell delays, so glitch current is left out, as in the drop
  run, and leakage at 125 °C is taken from the typical corner's scaling
  (under 1% of the current).
- Every via of the signal and clock routing is a single cut, the trunks'
  Via4 included. The weakest element of either layout is such a cut on a
  memory clock net, at a margin of about 4.
- The derivative's decap cells (1.40 nF, 0.97 nF/mm² of rows) cannot reach
  the base's density (1.54 nF/mm²) in its rows, and the hook that merged
  narrow gaps left the incremental global route congested with the rebuilt
  tree.
- The derivative's DAC output nets are held through the repair after global
  routing, so no later repair can act on them; their slew was met at the
  tree stage and in sign-off.
- The headroom of the DAC outputs depends on how the front-end budgets scale
  with the period: 7.80 ns at 65% of the period, 8.15 ns at a fixed 5.4 ns.
- The tie net that compact-1 extracted in two parts did not recur in four
  later builds, and its cause is not understood.
- Power figures are estimates, since the SRAM model is typical only.
- Mutant 5 survives, because no input reaches it.
- The overflow bench forces a signal inside the design, so it runs on the RTL
  alone and outside the sign-off mutant and coverage runs.
- ``duplicates`` still pairs the extra benches with the locked testbench,
  and the two timer reports share their argument checks by shape.
- Carried over from release 2.0: the free-leaf rule holds only with the SRAM
  clock leaves counted, and a ``HIT_THRESHOLD`` write applies one edge later
  than in release 1.3, within the interface's window.

Release 2.1
-----------

Release 2.1 adds the compact derivative, ``loss_processor_compact``: the
frozen RTL and netlist of release 2.0 in an outline one fifth smaller, built
with ``make VARIANT=compact`` and signed off by
``signoff/loss_processor_compact.toml`` (*Compact derivative* in the
specification). Release 2.0 stays the base. Its flow, stages and results are
unchanged, and its layout rebuilt from an empty folder (route-16) gives
views equal to the committed ones of route-15.

What changed from release 2.0:

- Flow: ``VARIANT=compact`` adds ``flow/compact.mk`` to the base's settings
  and builds in ``build/compact``. It sets the outline from the die limit
  (core 2,105.76 × 1,307.88 um, die 2,125.92 × 1,330.56 um, 65.1% at the
  floorplan), lane channels of 90 um sized from the lane's measured area,
  keep-outs drawn around each macro, a placement density of 0.68, setup
  repair to 0.3 ns, a delay cell in front of every ``scan_out`` buffer, and
  the split of a clock net whose loads lie on both sides of a macro onto a
  copy of its driver. Each setting is off for the base.
- Sign-off: the two configurations share their modes, crossings, extra benches
  and faults (``signoff/loss_processor_common.toml``). The derivative has its
  own limits from the lock, its own feed points
  (``signoff/power_sources_compact.toml``, written by ``make VARIANT=compact
  power_sources``), and its own committed views under ``views/compact``.
- Checks: the floorplan check takes each outline's targets and judges the die
  area, aspect and grid; ``flow/unit_areas.py`` reports unit areas and region
  densities at placement, with a layout picture.
- Tests: a hit-queue overflow bench (``tests/queue_overflow_check.sh``, in
  CI) with two planted faults; a clock gate activity bench, an extra bench of
  both configurations, which catches mutant 98; the runners share their
  helpers (``tests/runner.sh``) and the benches one clock gate model.
- Documents: the integration notes give route-15's figures (pad-channel
  placement and input driver delays included) and the derivative's own
  section; the run record *Shift hold of release 2.0* names the path and its
  cause; design review rows D1 to D3.

Release 2.1 is commit e77fc00, which release-7 and release-8 judged. The run
record *Release 2.1 build* gives the two builds and the steps.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - route-16, signoff-15
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone
       with an empty build folder
     - byte-equal to route-15; SIGNOFF PASS with 31 checks passed, its 18
       recorded figures equal to signoff-13's; power breakdown 35.97 and
       37.39 mW; own checks and view checks pass
   * - compact-2, signoff-16
     - ``make VARIANT=compact signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
       in a clean clone with an empty build folder, beside route-16
     - SIGNOFF FAIL on ``rebuilt`` alone (no committed views yet) with 30
       checks passed and the configuration's first record rows; power
       breakdown 36.69 and 38.11 mW; own checks pass; view checks pass with
       the covered-pin case made independent of the pin positions
   * - release-7
     - ``signoff run signoff/loss_processor.toml --release -j 6``, at
       e77fc00 on route-16
     - SIGNOFF PASS with 32 checks passed (lock, rebuilt, goals, faults 15 of
       15 and record 20 of 20 among them; frozen and levels with nothing to
       judge)
   * - release-8
     - ``signoff run signoff/loss_processor_compact.toml --release -j 6``,
       at e77fc00 on compact-2
     - SIGNOFF PASS with 32 checks passed (lock, rebuilt of the derivative's
       views, goals with the die area 2,828,664 um² and power 36.69 mW,
       faults 15 of 15 and record 20 of 20 among them)

Still open:

- The derivative's DAC outputs are its worst setup paths, at +0.017 ns in
  signoff-16 (+0.048 ns in the front-end report). The front-end branch is set
  0.25 ns before the tree's latest sink, which is about 0.12 ns later than in
  the base.
- Shift-mode hold at the ports stays thin: +0.019 ns in the base and
  +0.035 ns in the derivative, from a ``scan_in`` hop that no repair times
  (*Shift hold of release 2.0*). The derivative's ``scan_out`` delay cells do
  not reach the ``scan_in`` side.
- The derivative's first build had one tie net extracted in two parts while
  LVS passed. It did not recur in compact-2, and its cause in the router's
  wiring is not understood.
- The derivative's clock split also takes nets that no macro parts: some of
  its 10 split nets lie in the band or the spine, with loads more than 200 um
  apart there.
- The derivative holds 1.39 nF of decap cells, against 3.3 nF in the base.
- Power figures are estimates, since the SRAM model is typical only.
- Mutant 5 survives, because no input reaches it; a proof would need the
  bound on the tag stages' lag as an invariant.
- The overflow bench forces a signal inside the design, so it runs on the RTL
  alone and outside the sign-off mutant and coverage runs. The gate activity
  bench assumes that the tracked list writes entry 0 first after reset, which
  the specification does not state.
- Two figures of the integration notes (the pad channels' spans and the input
  driver delays) come from timer queries, not from a project script.
- ``duplicates`` still pairs the extra benches with the locked testbench.

Release 2.0
-----------

Release 2.0 is a new base. It takes ``PERMIT_PAD_MASK`` into the RTL with its
address, reset value and timing, and lowers the workload power from 50.68 to
35.97 mW (52.10 to 37.39 mW with the macros' enable states), under the
specification's limit of 40 mW (*Release 2.0* in the specification). The
patch, the change's script and the sign-off configuration of release 1.3 are
retired, and ``signoff/loss_processor.toml`` signs off the base again.

What changed from release 1.3:

- RTL: the pad mask, 30 clock gates on rarely updated registers (182 in all),
  the operand registers of the tail multipliers with one threshold
  comparison that both loads them and qualifies the peak (design review B2),
  and the tail products on the amplitude clock. A ``HIT_THRESHOLD`` write
  now applies to the peaks reported from the second edge after its access
  edge, as the interface description allows. The read enable of the macros is
  unchanged (design review B1). The RTL hashes were taken again at commit
  2b18d68.
- Layout: ``sg13g2_buf_8`` leaves and tree buffers, sinks clustered within
  100 um and no dummy loads; 98 spare islands, only where they serve logic;
  spare flip-flops with the clock pin tied low, out of the tree and the
  chains; one reserved load of every island while the tree is built, so that
  a free leaf load stays within 400 um of every island (design review B4);
  chains that end on a register with an asynchronous reset. The outline, the
  pins, the supply grid and the trunk rule are unchanged.
- Checks: the constraint and clock tree checks accept exactly the tied clock
  pins of unused spare flip-flops (design review B3); the spare check
  measures every island's distance to a free leaf load; ``make checks`` adds
  the four-state reset on the final netlist, the threshold bench on the
  final netlist, the corrected power total against 40 mW and the runners of
  the tied-clock and spare-leaf cases; ``make power_breakdown`` gives the
  corrected total.
- Trial change ``spare_clock``: a change in metal that clocks one spare
  flip-flop of the island nearest the register file and one of the island
  farthest from a free leaf, with its own sign-off configuration
  (``signoff/loss_processor_spare_clock.toml``), built in a variant of its own
  and not part of the release.

Release 2.0 is commit 6af973a, which release-6 judged. Its layout (run
route-15) was built by a clean clone of commit c3e5753 with an empty build
folder, and the run record *Release 2.0 build* gives the steps, the two
builds before it and the figures.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-13
     - ``signoff run signoff/loss_processor.toml -j 8 --record``, from
       ``make signoff``
     - SIGNOFF FAIL on ``rebuilt`` alone, since the committed views were
       still those of release 1.3; 30 checks passed, faults 13 of 13 and
       goals (power 35.97 mW, at most 40) among them; record written
   * - release-6
     - ``signoff run signoff/loss_processor.toml --release -j 8``, from
       commit 6af973a on the same build, with the limits folder beside it
     - SIGNOFF PASS with 32 checks passed (lock, rebuilt, goals with the power limit, faults 13 of 13 and record 20 of 20 among them; frozen and levels with nothing to judge)
   * - power breakdown
     - ``make power_breakdown`` in ``make signoff``
     - 35.97 mW, 37.39 mW with the macros' enable states; 20 bad inputs
       refused
   * - own checks
     - ``make checks`` in ``make signoff``
     - clock tree (insertion 2.119 ns, skew 0.457 ns), clock slew (0.260
       ns), trunk rule (679 nets), spares (98 islands, every one within
       369.1 um of a free leaf load), scan flush, four-state reset on the RTL
       and the netlist, TopMetal2 spacing, corrected power (37.39 mW),
       threshold bench on the netlist, and the tied-clock and spare-leaf
       cases pass
   * - view checks
     - ``make check_views`` in ``make signoff``
     - LEF, both Liberty models, both model comparisons (304 checks each)
       and the front-end report pass, and all 32 bad-input cases fail as they
       should
   * - trial change
     - ``make trial_change`` and ``make trial_change_signoff`` on route-14,
       byte for byte route-15, in a folder of its own (change-1)
     - trunk check and trunk comparison (679 nets equal), clock tree and
       clock slew checks pass; its own sign-off passed 30 checks with
       ``frozen`` and ``goals``, and failed ``record`` in its first run, which
       had no recorded row; the run with ``--record`` gave SIGNOFF PASS
       with 30 checks passed

Releases 1.0 to 1.3 are built from their own commits (*Releases*), and
their ``lock`` check compares them against today's limits and testbench.


Open items of release 2.0:

- The power figures are estimates, since the SRAM model is typical only.
  The corrected total weights only the macros' clock-pin energy by the
  workload's states.
- The worst hold slack is +0.019 ns, in shift mode at the fast corner
  (``scan_in[5]`` to a template register's scan input), against +0.058 ns in
  release 1.3.
- The front-end registers sit about 0.1 ns later on the tree than in release
  1.3, which takes the DAC outputs' slack from +0.270 to +0.186 ns in the
  front-end report (+0.157 ns in sign-off).
- Mutant 98, the tracked list's live flag stuck at 1, survives: it only keeps
  a clock gate open, and no test at the ports can see it.
- The queue overflow gate and counter are not exercised by any run, since no
  run overflows a hit queue.
- The spare flip-flops' distance to a free leaf load is met only with the SRAM
  clock leaves counted; five islands in the memory channels would be 443 to
  589 um from a free register leaf.
- The integration notes still give route-10's placement of the pad channels
  and its input driver delays.
- The trial change's sign-off is of the change alone; a change that uses up a
  free load can leave an island without one within 400 um.

Release 1.3
-----------

Release 1.3 adds ``PERMIT_PAD_MASK`` (address 0x00D), which leaves chosen
pads out of the four permit sums, as a change in metal only on the spare
cells of release 1.2 (see *Pad mask* and *Pad mask change in metal* in the
specification). The frozen RTL, testbench and ``design.json`` stay as they
are. The RTL and testbench changes are ``eco/pad_mask.patch``, which make
applies to a copy under ``build/eco/source``, and the change has its own
sign-off configuration, ``signoff/loss_processor_eco.toml``, with the same
limits, a ``[frozen]`` table on release 1.2's database and goals of no
added, removed, moved or resized cell. ``make signoff`` builds the base from
the frozen RTL and then the change, and signs off the change.

Release 1.3 is commit b16ff92, which release-4 judged. Its layout (run eco-1) was
built from commit 8709a86 in the build folder of release 1.2's clean build,
where make reran only the change's stages. The run record *Release build
1.3* gives the steps and figures.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-9
     - ``signoff run signoff/loss_processor_eco.toml -j 12 --record``, from
       ``make signoff``
     - SIGNOFF FAIL on ``rebuilt`` alone, since the committed views were
       still release 1.2's; 30 checks passed, ``frozen`` among them, lock,
       levels and record with nothing to judge
   * - release-4
     - ``signoff run signoff/loss_processor_eco.toml --release -j 12``, from
       commit b16ff92 on the same build
     - SIGNOFF PASS, 33 checks passed, among them lock, frozen (no change
       to the base layers, pins, outline, ports or clock tree), rebuilt (LEF
       and both Liberty models equal to eco-1's), goals (no cell added,
       removed, moved or resized), faults (12 of 12) and record (every
       recorded figure within 2% of signoff-9's); levels with nothing to
       judge
   * - own checks
     - ``make checks`` on the change
     - clock tree (insertion 2.088 ns, skew 0.470 ns), clock slew (0.202
       ns), trunk rule (all 652 nets, spacing included), spares (with the
       used spares listed; farthest cell 219.0 um from an unused spare
       flip-flop), scan flush (the change's chain report), four-state reset
       (the change's RTL) and TopMetal2 spacing pass
   * - view checks
     - ``make check_views`` on the change
     - LEF, both Liberty models against the changed block (0 wrong arcs),
       both model comparisons (304 checks each) and the front-end report
       pass, and all 32 bad-input cases fail as they should, after the
       runner's expected figure for the planted fast hold offset was widened
       to 95 to 105 ps (it read 99.8 ps)

A clean clone of commit 57f5b4e later built release 1.3 again from an empty
build folder by ``make signoff NUM_CORES=12`` (runs route-12 and eco-2, 1 h
50 min). Its databases, netlists and parasitics are equal to route-11's and
eco-1's, and its GDS equals eco-1's apart from timestamps. The run record
*Release 1.3 from an empty folder* gives the stages and their times.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-10
     - ``signoff run signoff/loss_processor_eco.toml -j 12``, from
       ``make signoff``
     - SIGNOFF PASS, 32 checks passed, ``record`` among them (all 20
       recorded figures within tolerance); of 102 figures, all but the RTL
       simulation's run time equal to release-4's; lock and levels with
       nothing to judge
   * - release-5
     - ``signoff run signoff/loss_processor_eco.toml --release -j 10``, from
       commit 57f5b4e on the same build
     - SIGNOFF PASS with 33 checks passed (lock, frozen, rebuilt, goals, faults 12 of 12 and record 20 of 20 among them; levels with nothing to judge)
   * - own checks and view checks
     - ``make checks`` and ``make check_views`` in ``make signoff``
     - pass, with the figures of eco-1

The power of release 1.3 on the workload is broken down by group in the run
record *Workload power of release 1.3*, from which the specification's
*Release 2.0* takes the measures of the next base.

Open items of release 1.3:

- ``equiv`` and ``rtl`` compare the change in functional mode only. In test
  mode the RTL's ``offset_select[13]`` follows the gated decode clock,
  which passes every edge, while the spare holds its value through a
  multiplexer on the decode enable (design review E8). No test covers this.
- The used spares are left without ``dont_touch`` (design review E9).
- After the change the farthest standard cell lies 219.0 um from an unused
  spare flip-flop, against the limit of 220 um, so a further change near
  ``_141921_`` has few spare flip-flops left close by.
- The integration notes give eco-2's clock arrivals, front-end slack, drop
  and decap count, and still give route-10's placement of the pad channels
  and its input driver delays, which the spare cells moved only slightly.
- The change's own chain report (``3_3_scan_chains.rpt`` of the change) keeps
  the base's scan-enable line, five loads short. The checks now read the
  report that ``scripts/scan_chain_report.tcl`` writes from the final
  database (5,040 scan-enable loads), and ``make checks`` passed with it on
  eco-2 at commit c2ec4e6.
- Four-state reset fails on the final netlist of route-11 and of eco-1
  alike (``make four_state_netlist``, 15 checks of ``scan_out[4]`` unknown
  after reset), since chain 4 ends on ``access_addr[11]``, a held register of
  the register port without reset. ``make checks`` runs it on the RTL, as for every release before.
- The sign-off ``mutants`` draw did not reach the mask logic. Eight hand
  faults of the mask logic were each caught by ``+test=mask`` when the
  testbench was written, and ``pad_mask_gap_only`` is kept as a planted
  fault.

Release 1.2
-----------

Release 1.2 is the release 1.1 design with spare-cell islands in its base
layers (see *Spare cells* in the specification), so that a late functional
change can be made in metal only. The RTL, constraints and floorplan are
release 1.1's. Release 1.2 is commit 6bcc92f. Its layout was built from commit 596c0d5, cloned into a new folder with an
empty build folder, by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
(run route-11). The release commit adds the views and figures of that build
and the records, none of which the flow reads, and the sign-off command's
release run judged the same build from it. The run record *Release build
1.2* gives the steps and figures.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-8
     - ``signoff run signoff/loss_processor.toml -j 12 --record``, from
       ``make signoff``
     - SIGNOFF FAIL on ``rebuilt`` alone, since the committed views were
       still release 1.1's; 29 checks passed, lock, frozen, levels and
       record with nothing to judge
   * - release-3
     - ``signoff run signoff/loss_processor.toml --release -j 12``, from the
       release commit on the same build
     - SIGNOFF PASS, 32 checks passed, among them lock, rebuilt (LEF and
       both Liberty models equal to route-11's), faults (11 of 11) and record
       (every recorded figure within 2% of signoff-8's); frozen and levels
       with nothing to judge
   * - own checks
     - ``make checks``
     - clock tree, clock slew, trunk rule, spares, scan flush, four-state
       reset and TopMetal2 spacing pass
   * - view checks
     - ``make check_views``
     - LEF, both Liberty models, both model comparisons and the front-end
       report pass, and every view check fails on its bad inputs

Changes since release 1.1:

- 103 spare islands of 27 cells each, made after global placement
  (``flow/spare_cells.tcl``), with their own check
  (``scripts/check_spares.tcl``).
- The trunk route clears ``dont_touch`` in its scratch copy, and the spares
  join the supplies when they are made.
- The base RTL is held by its hashes at the freeze (``rtl/frozen.sha256``,
  checked in CI).
- Power rose from 46.76 to 50.67 mW, skew from 0.436 to 0.470 ns and clock
  slew from 0.186 to 0.202 ns, from the 206 spare flip-flops on the tree.
  The shift-mode slow setup figure fell from +3.970 to +3.221 ns, since the
  worst check is now the recovery of a far spare flip-flop from
  ``core_rst_n``. Every other margin held or rose.

Release 1.1
-----------

Release 1.1 is commit 4bb03cb. Its layout was built from commit f28b654,
cloned into a new folder with an empty build folder, by ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` (run route-10, 86 minutes). The release
commit adds the views and the figures of that build, the run records and the
design review, none of which the flow reads, and the sign-off command's
release run judged the same build from it. The run record *Release build
1.1* gives the steps and figures.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-7
     - ``signoff run signoff/loss_processor.toml -j 12 --record``, from
       ``make signoff``
     - SIGNOFF FAIL on ``rebuilt`` alone, since the committed views were
       still release 1.0's; 29 checks passed, lock, frozen, levels and
       record with nothing to judge (the clone has no locked copy beside it,
       and the record was being written)
   * - release-2
     - ``signoff run signoff/loss_processor.toml --release -j 8``, from the
       release commit on the same build
     - SIGNOFF PASS, 32 checks passed, among them lock, rebuilt (LEF and
       both Liberty models equal to route-10's) and record (every recorded
       figure within 2% of signoff-7's); frozen and levels with nothing to
       judge
   * - own checks
     - ``make checks``
     - clock tree, clock slew, trunk rule, scan flush, four-state reset and
       TopMetal2 spacing pass
   * - view checks
     - ``make check_views``
     - LEF, both Liberty models against the block, both models against the
       block flat in a wrapper, and the front-end report pass, and each check
       fails on its bad inputs

Changes since release 1.0:

- The clock trunk rule is met. The trunk nets are routed first, alone, on
  Metal4 and Metal5, so that every trunk pin is reached by a stacked via, and
  they are held on a special net while the signal nets are routed (run
  records *Trunk rule, causes read from route-8 and route-7* and *Trunk
  rule, trunks routed first*). The trunk check now also measures the drawn
  spacing of every Metal4 and Metal5 trunk shape and reads the router's
  patch rectangles.
- The Liberty models are right in use: output pins carry no capacitance,
  input pins only the block's own, the fast model holds the earliest
  clock-to-output (it serves hold at the chip, the slow model setup), and
  the resets and ``scan_in`` keep clock latency out of their arcs. Both
  models are compared, as one cell in a wrapper, with the routed block flat
  (``scripts/compare_model.tcl``), and the fast model is checked, committed
  and held by ``rebuilt`` like the slow one.
- A checker bound into every clock gate catches the test-enable fault at all
  152 gates, and ``+test=turns`` catches a window cleared on its first turn.
- The RTL, the outline, the constraints and the placement and tree steps are
  unchanged.

.. list-table::
   :header-rows: 1

   * - model check on route-10
     - checks compared
     - largest difference
     - result
   * - ``compare_model.tcl``, slow
     - 304 (91 input setup, 81 input hold, 132 output setup)
     - +2.6 ps (``readout_data[36]`` setup)
     - pass
   * - ``compare_model.tcl``, fast
     - 304 (91 input setup, 81 input hold, 132 output hold)
     - −1.8 ps (``readout_valid`` hold)
     - pass
   * - ``check_liberty.tcl``, slow
     - 180 setup, 162 hold, 560 clock-to-output and 8 clock-tree arcs
     - 3.9 ps (clock-to-output)
     - pass
   * - ``check_liberty.tcl``, fast
     - the same arcs
     - 1.8 ps (clock-to-output)
     - pass

Open items of release 1.1 are listed below. ``signoff/pending`` holds one
row of the project's own, ``cell_plan``: the specification's limits set the
cell setting to 62,000, which the sign-off command reads as the planned size,
while the requirements plan about 31,000 cells. The row was added after
release-2 and changes nothing the release run judged.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - output hold from the slow model, output setup from the fast model
     - 140 checks of each model not compared
     - Each model holds one clock-to-output per arc, the latest in the slow
       model and the earliest in the fast one, so a chip reads output setup
       from the slow model and output hold from the fast model.
   * - model pin capacitance
     - not compared with the block
     - The comparison exercises output capacitance only through output
       setup, and input capacitance not at all, since the wrapper's inputs
       have no driver of their own.
   * - model check independence
     - partial
     - The wrapper comparison uses the model as a cell, but the same timer
       and each corner's written constraints on both sides.
   * - clock-gate checker at gate level
     - RTL only
     - The netlists are flat, so there is no ``clock_gate`` to bind to, and
       the sign-off bench may not hold a bound checker, so the sign-off
       ``mutants`` check still lists the read-data gate's test enable as a
       survivor.
   * - standard-cell count
     - 41,282 logic cells against about 31,000 planned
     - The planned size was corrected to the measured count at the first
       synthesis. The sign-off command reads the specification's setting of
       62,000 cells as the planned size and passes up to 93,000; against
       31,000 it would pass up to 46,500 (row ``cell_plan``).

Hand-off views
--------------

Every view is built from the routed database of the same run by
``make views``, into ``build/views``. The LEF abstract and both Liberty
models are also committed under ``views/``, and the sign-off command's
``rebuilt`` check holds them equal to those just built.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - checked by
   * - GDS with the macros merged
     - the flow's GDS step
     - sign-off ``drc`` and ``lvs``
   * - LEF abstract
     - ``flow/write_lef.tcl``
     - ``scripts/check_lef.tcl`` against the routed database, sign-off
       ``rebuilt``
   * - Liberty, slow corner with the grade's derates (setup at the chip)
     - ``flow/write_liberty.tcl``
     - ``scripts/check_liberty.tcl`` against the routed block within the
       larger of 2% and 10 ps, ``scripts/compare_model.tcl`` in a wrapper
       against the block flat, sign-off ``rebuilt``
   * - Liberty, fast corner (hold at the chip)
     - ``flow/write_liberty.tcl``
     - the same as the slow model
   * - gate netlist with the scan chains
     - the flow's final step
     - sign-off ``gatesim``, own scan flush and four-state reset
   * - parasitics (SPEF)
     - the flow's final step
     - read by the view writers and checks, not checked on their own
   * - constraints, ``func`` and ``shift``
     - ``flow/write_sdc.tcl``
     - not checked on their own
   * - front-end interface timing report
     - ``flow/front_end_report.tcl``
     - ``scripts/check_front_end_report.py``

Each view check fails on the bad inputs under ``tests/cases``, which
``tests/view_checks_bad_input.sh`` runs.

Release 1.0
-----------

Release 1.0 is commit f048116. The layout of release 1.0
was built from commit fcaac53, cloned into a new folder with an empty build
folder, by ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` (run route-8).
The release commit adds the committed views, the recorded figures and the
documents, none of which the flow reads, and the sign-off command's release
run judged the same build from it. The figures are recorded in the run record
*Release build*.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-5
     - ``signoff run signoff/loss_processor.toml --record``, from
       ``make signoff``
     - SIGNOFF PASS, 29 checks passed, lock, frozen, rebuilt, levels and
       record with nothing to judge
   * - release-1
     - ``signoff run signoff/loss_processor.toml --release -j 14``
     - SIGNOFF PASS, 32 checks passed, frozen and levels with nothing to
       judge (nothing is frozen, and no macro is a hardened block)
   * - own checks
     - ``make checks``
     - clock tree, clock slew, scan flush, four-state reset and TopMetal2
       spacing pass; the trunk rule fails (see below)
   * - view checks
     - ``make check_views``
     - LEF, Liberty and front-end report pass, and each check fails on its
       bad inputs. In ``make signoff`` the Liberty check had failed, since
       its reader took the generator line that heads the model for an
       unparsed line; it now skips Liberty comments.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - clock trunk rule (own check)
     - 434 of 632 trunk nets keep Metal2 or Metal3 pieces more than 1 um
       from a pin: 1.80 mm of Metal2 and 2.73 mm of Metal3 beside 89.89 mm
       of Metal4 and Metal5, 860 pieces within 3 um, 475 within 20 um and 3
       beyond
     - The detailed router joins the pins of neighbouring tree cells on the
       lower layers. Three attempts with blockages around the trunk pins kept
       routing from converging (run records *Trunk rule, first attempt* to
       *third attempt*). The rule stays in ``signoff/pending``.
   * - fast-corner Liberty model
     - not compared with the block
     - The view check covers the slow model, which is the hand-off view. The
       fast model comes from the same writer.
   * - Liberty check independence
     - not measurable
     - The model's writer and its check time the block with the same timer
       and the same method, so an error of the timer would pass both.
   * - clock-gate test enable
     - 24 of 152 gates
     - A test enable stuck at 1 at these gates reaches no output, so the
       bench cannot catch it (design review C5).
   * - window boundary in ``+test=turns``
     - one planted fault
     - A window that clears on its first turn passes ``+test=turns`` by
       coincidence and is caught by ``+test=permit`` only (design review C6).
