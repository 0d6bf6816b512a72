Release 2.2 build
=================

Release 2.2 was built side by side from two clean clones, each with an empty
build folder and ``NUM_CORES=8``: the base by ``make signoff
SIGNOFF_ARGS=--record`` (route-17, sign-off run signoff-17) and the compact
derivative by ``make VARIANT=compact signoff SIGNOFF_ARGS=--record``
(compact-5, sign-off run signoff-18). The lock was beside both clones. Each
was then judged by ``signoff run ... --release`` in a clean clone of a later
commit, with the build folder of its release build.

Base
----

The base's clone was taken at commit 6cde429. Route-17 is byte-equal to
route-15: the synthesized netlist, the placed, tree and routed databases, the
final database and the final netlist are equal. Only the global route
database and the GDS differ, as between every earlier rebuild (route-16 also
differs from route-15 in those two). Signoff-17 gave SIGNOFF PASS with 31
checks passed, and its 18 recorded figures equal signoff-13's, so
``runs/signoff.csv`` did not change. ``make power_breakdown``, ``make
checks`` with ``make em``, and ``make check_views`` passed, with route-15's
figures and the electromigration figures of *Electromigration at end of life*.
The base's flow files did not change after 6cde429, so the base at the final
commit is route-17.

Release-9 (``signoff run signoff/loss_processor.toml --release -j 6``) ran at
commit 8999819 in a clean clone with route-17's build folder, and gave
SIGNOFF PASS with 32 checks passed. It wrote its results into that build's
sign-off folder, in place of signoff-17's.

Compact derivative
------------------

The derivative's clone was also taken at commit 6cde429. It built through the
clock tree as compact-4 had (its tree stage database is byte-equal to
compact-4's), and its global route failed with congestion (GRT-0116) after
the repair, in the incremental route, with the decap hook of 6cde429 in its
global-route stage. Commit 186186f takes the hook out of ``flow/compact.mk``.
The clone was pulled to it, the steps up to the tree were marked as built,
since their inputs and results are those of 6cde429 (the floorplan, which
reran for a few seconds before the make was stopped, came out byte-equal to
compact-2's), and the build went on from global routing. Compact-5's routed
and final databases and its netlist are byte-equal to compact-4's.

Signoff-18 passed 30 checks and failed ``rebuilt`` alone, because the
derivative's new Liberty models were not yet committed, and ``--record``
wrote the derivative's rows (commit ac665fa). The power breakdown ran, and
the own checks and view checks followed.

Release-9 had written its results into the sign-off folder of its build, and
release-10, started in the same way while the derivative's own checks ran,
emptied the derivative's sign-off folder under them: ``make em`` and the power
check failed there for want of the drop run and the power report. Release-10
(``signoff run signoff/loss_processor_compact.toml --release -j 6``, at
commit ac665fa in a clean clone with compact-5's build folder) gave SIGNOFF
PASS with 32 checks passed, faults 15 of 15 and record 20 of 20 among them,
with drop 0.159% (1.91 mV) on ``VDD`` and 0.087% on ``VSS`` and the
clock-pin slew 100.9 ps at the typical corner. ``make VARIANT=compact
checks`` then ran again on compact-5 with release-10's results as the sign-off
run: every check passed but the power check, whose breakdown was older than
release-10's power report. ``make VARIANT=compact power_breakdown`` on
release-10's results gave 35.419 and 36.839 mW again, and the power check
then passed. ``make em`` passed on that drop run (*Electromigration at end of
life*), and the view checks had passed with 32 bad inputs refused.

After the release runs, commit 583d359 moved the electromigration checks'
scale-file reader into ``scripts/em_limits.py``. Run on the same inputs, the
grid and net checks of that commit give the same reports as those above on
both layouts, apart from the path lines.

Reports after the release
-------------------------

From commit 667254f the electromigration and timer reports name the files they
read relative to the repository. Their scripts were copied into the two
release builds, and ``make em NUM_CORES=4`` ran again on route-17 with
release-9's drop run and ``make VARIANT=compact em NUM_CORES=4`` on compact-5
with release-10's. On route-17 the window, grid shapes and net dump were
remade, since release-9 had rewritten the sign-off folder after them, and came
out byte-equal to the earlier files. Both runs passed, with 673,421 elements
of 55,158 nets and 693,671 elements of 55,028 nets. ``make headroom`` and
``make pad_channels`` ran again on route-17 at 4 threads. Against the earlier
reports, only the lines that name a file and the run time changed, and no such
line holds a machine path. The front-end report, written again on route-17 by
``flow/front_end_report.tcl`` at both corners, differs from the build's view
in its six header lines alone, and ``scripts/check_front_end_report.py``
passes on it. The two ``current factor`` lines of the report
excerpts of release 2.2 come from these runs.

