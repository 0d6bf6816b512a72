Power estimate of trial layouts
===============================

Spare-cell plans for the next base are judged by their power after the clock
tree, before any routing. Every trial and the base are estimated by
``scripts/power_estimate.tcl`` on their ``4_cts.odb``, with the activity of
the release 1.3 sign-off run (eco-1, release-4), so that the same method is
applied to the base and every trial at the same stage.

Method
------

The script reads the typical libraries that sign-off's power step read (the
kit's ``sg13g2_stdcell_typ_1p20V_25C`` and the run's own SRAM view
``power/macro0.lib``, both taken from the run's ``power/power.tcl``), the
database, and the functional constraints with propagated clocks. Parasitics
are estimated from placement with the kit's wire RC and the trunk wire RC that
``flow/clock_prepare.tcl`` gives the tree builder. The clocks are then removed,
because the timer gives every pin of a clock network the full clock rate over
any annotation, which would count a gated or tied branch as toggling. The
slews stay those of the propagated tree.

Every pin with a net gets an activity, taken from the driver of its net by the
first rule that applies:

.. list-table::
   :header-rows: 1

   * - driver
     - activity
   * - block input port
     - its entry in the activity file
   * - tie cell
     - static at its value
   * - buffer, inverter or delay cell (every clock tree cell among them)
     - that of its input net, duty inverted through an inverter
   * - clock gate with its enable (and test enable) tied low
     - static low
   * - clock gate with an enable tied high
     - that of its clock net
   * - cell whose data inputs are all tied (unused spares), or register with a tied clock
     - static
   * - any other cell, clock gates of the RTL among them
     - the entry of its output pin in the activity file

A pin on the clock network therefore carries the activity of the root that
drives it (the clock port, or the output of a clock gate as simulated) and
never the activity that its name had in the sign-off run. A trial that ties a
spare flip-flop's clock, or puts it behind a gate whose enable is tied low,
gets a static clock pin, and a tree rebuilt under reused names is annotated by
its connections. The summary lists every pin whose activity differs from the
entry of its own name, with the rule that set the driver (``buffered``,
``tie``, ``gate_off``, ``static_data``, ``name``). A file line that is neither
an entry nor part of the file's closing loop, or an entry with a duty outside
0 to 1, stops the script.

The script writes ``instances.tsv`` in sign-off's format, ``groups.tsv``
(instance and group), ``unannotated.txt`` and ``summary.txt``. The groups are:

.. list-table::
   :header-rows: 1

   * - group
     - instances
   * - clock tree
     - buffers, inverters and clock gates with an input on a clock net of the trunk-rule trace
   * - registers
     - sequential cells, split into the clock-pin share and the rest
   * - macros
     - the 8 SRAMs
   * - spares
     - every ``spare_*`` instance, its tie cells included
   * - other
     - everything else

The clock-pin share of a register is the power that it loses when its clock
pin is set static, with every other pin as annotated. The same share is given
for the spare flip-flops inside the spares group.

Command, about 75 s on one thread::

  ODB=<database> ACTIVITY=<run>/activity/activity.tcl OUT=<folder> \
    openroad -no_init -threads 1 -exit scripts/power_estimate.tcl

Calibration on eco-1
--------------------

On eco-1's final database the derived activity equals the activity file's
entry on every one of the 178,025 pins (none listed as changed, none
unannotated), so the comparison with sign-off isolates the parasitics. The
estimate is 1.7% above sign-off's extracted result, almost all of it in
switching power:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off, mW
     - estimate, mW
     - difference
   * - clock tree
     - 19.990
     - 20.653
     - +3.3%
   * - registers
     - 13.016
     - 13.074
     - +0.4%
   * - macros
     - 10.481
     - 10.481
     - 0.0%
   * - spares
     - 1.078
     - 1.078
     - 0.0%
   * - other
     - 6.119
     - 6.257
     - +2.3%
   * - total
     - 50.684
     - 51.543
     - +1.7%

Internal power agrees within 0.1% (40.213 against 40.181 mW) and leakage
exactly (0.089 mW). Switching power is 7.9% high (11.241 against 10.414 mW),
and 10.5% high on the clock tree (6.656 against 6.023 mW), where the estimate
gives the trunk wire more capacitance than extraction finds. Sign-off's
instances were grouped by the ``groups.tsv`` of the same database.

Beside the 20.65 mW of the tree, the clock pins of the 5,035 registers take
9.95 mW and those of the 206 spare flip-flops 1.07 mW. A spare flip-flop costs
5.2 uW at its clock pin, against an average of 2.0 uW for a register of the
design, because it sits on an ungated leaf at the full 240 million toggles a
second, where most registers of the design are behind RTL clock gates.

Base at the tree stage
----------------------

Route-11's own ``4_cts.odb`` is estimated at 51.387 mW: clock tree 20.654,
register clock pins 9.944, other register power 3.125, macros 10.481, spares
1.069 (of which 1.069 at the spare flip-flops' clock pins) and other 6.113 mW.
Leakage is 0.016 mW, against 0.089 mW on the final layout, because the decap
and fill cells are placed later. Of its pins, 44 carry an activity other than
their name's, all of them pins of the spare cells that eco-1 put to use
(tied in the base) and a few pins whose nets eco-1 or a later repair changed.

The control trial, route-11's configuration rebuilt from its floorplan at 2
threads, produced databases identical to route-11's at every stage from
``3_1_place_gp_skip_io`` to ``4_cts`` (same SHA-1), so thread count and reruns
add nothing to the differences between trials, and its estimate is the same
51.387 mW.

Trials
------

Every trial was built from route-11's floorplan to ``4_cts.odb`` by
``scripts/run_trial.sh`` on 2 threads and estimated by this method. Its
record is ``runs/trial-<name>.rst``.

.. list-table::
   :header-rows: 1

   * - trial
     - total, mW
     - against control, mW
     - clock tree, mW
     - spares, mW
     - setup slack, ns
     - skew, ns
   * - control (= route-11)
     - 51.387
     - 0
     - 20.654
     - 1.069
     - 0.149
     - 0.518
   * - islands_with_logic
     - 51.387
     - 0 (no island dropped)
     - 20.654
     - 1.069
     - 0.149
     - 0.518
   * - islands_serving_logic
     - 51.411
     - +0.024
     - 20.723
     - 1.018
     - 0.195
     - 0.516
   * - spare_flops_unclocked
     - 47.092
     - -4.295
     - 17.440
     - 0.000
     - 0.079
     - 0.469
   * - islands_serving_unclocked
     - 47.035
     - -4.351
     - 17.383
     - 0.000
     - 0.194
     - 0.483
   * - spare_flops_gated
     - 66.183
     - +14.796
     - 36.287
     - 0.198
     - 0.085
     - 0.491
   * - spare_flops_gated_leaf
     - 50.491
     - -0.896
     - 20.628
     - 0.199
     - 0.128
     - 0.473

Bad inputs
----------

``tests/power_estimate_bad_input.sh`` runs the estimate on the base's
``4_cts.odb`` (it must pass with no unannotated pin) and on three bad inputs,
each of which must fail for its reason::

  ok: good: power_estimate: 51.3869 mW, 177480 pins, 44 changed
  ok: missing_odb: Error: power_estimate: no ODB file .../missing.odb
  ok: unparsed: Error: power_estimate: .../unparsed.tcl:4: unparsed line: set_power_activity -global -activity 0.1 -duty 0.5
  ok: bad_duty: Error: power_estimate: .../bad_duty.tcl:1: bad activity values: set "::so::activity(beam_permit)" {37166.9 1.5}

Limits
------

The estimate runs about 1.7% high overall and 10% high in clock switching, so
a trial that removes clock wire is credited slightly more than sign-off would
give it. The activity is the eco-1 workload on eco-1's netlist, and cells that
a trial's repair adds under new names (gate clones) would be left to the
timer's propagation and counted as unannotated, which did not occur in these
trials. The timer reports no activity for the two pins of ``_078667_`` (an
inverter on ``access_wdata[0]``) and raises ORD-2018 for each. The script then
uses the activity that it set, and lists both pins as unreadable.
