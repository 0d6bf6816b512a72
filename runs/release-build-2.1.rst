Release 2.1 build
=================

Release 2.1 was built side by side from two clean clones, each with an empty
build folder and ``NUM_CORES=8``: the base by ``make signoff
SIGNOFF_ARGS=--record`` (route-16, sign-off run signoff-15) and the compact
derivative by ``make VARIANT=compact signoff SIGNOFF_ARGS=--record``
(compact-2, sign-off run signoff-16, described in *Compact derivative*). The
lock was beside both clones.

Base
----

The base's clone was taken at commit 426e6fc. Route-16 is byte-equal to
route-15: the synthesized netlist, the placed, tree and routed databases, the
final database and netlist are equal, the DEF and the parasitics file differ
only in their date lines, and the GDS has the same size. Signoff-15 gave
SIGNOFF PASS with 31 checks passed (``rebuilt`` among them, against the views
of route-15), and ``--record`` found its 18 figures equal to the rows of
signoff-13, so ``runs/signoff.csv`` did not change. The power breakdown gave
35.970 mW and 37.390 mW again.

Test files were pulled into the clone before its own checks ran, and with
them the derivative's flow commits 77ca738 and 2547873, which change
``flow/place.tcl`` and ``flow/clock_tree.tcl`` in blocks that only the
derivative's settings enable. Since each step reruns when the content of its
inputs changes, the ``make checks`` step of ``make signoff`` started the base
again from global placement at 03:01. The outer make was stopped at 03:27,
the flow steps were marked as built (``make -t final views picture paths``),
and ``make checks`` ran on route-16 itself from 03:29 to 03:45. It passed
with route-15's figures: insertion 2.119 ns and skew 0.457 ns over 5,030
sinks, 679 trunk nets, 98 spare islands with reach 210.0 and 198.3 um and a
free leaf within 369.1 um, scan flush in 1,532 cycles and corrected power
37.39 mW.

The stop did not reach a sub-make of that rebuild, which finished the base at
the final flow files: its placed, tree, trunk, routed and final databases and
its netlist (3_3_place_gp, 3_place, 4_cts, 5_1_trunks, 5_route, 6_final) are
byte-equal to route-15's, its DEF and parasitics file differ only in their
date lines, and only the global route database differs, as between earlier
rebuilds, with an equal route guide. It rewrote those files at 03:49, after
release-7 had ended (03:48), and was then stopped. The first ``make
check_views`` overlapped the rewrite: one bad input failed because the timer
read the parasitics file while it was being written (STA-1670). ``make
check_views`` then rebuilt the views from the finished files, whose LEF and
both Liberty models are equal to the committed ones of route-15, and passed
with all 32 bad inputs refused.

Release runs
------------

Both release runs ran at commit e77fc00, which adds the derivative's views and
record rows, each in its own output folder, beside the checks of their
builds.

.. list-table::
   :header-rows: 1

   * - run
     - configuration and layout
     - verdict
     - time
   * - release-7
     - ``signoff/loss_processor.toml`` on route-16
     - SIGNOFF PASS, 32 checks passed; frozen and levels not applicable
     - 32 minutes at 6 threads
   * - release-8
     - ``signoff/loss_processor_compact.toml`` on compact-2
     - SIGNOFF PASS, 32 checks passed; frozen and levels not applicable
     - 25 minutes at 6 threads

The derivative's view checks first failed on one bad input of their own
runner. The runner expected the covered-pin case to name the base's first
south pin (x = 214 um), while the check named another of the derivative's
covered pins. The case was refused in both outlines. Commit e101d8b lets the
runner match any covered south pin, and ``make VARIANT=compact check_views``
then passed with all 32 bad inputs refused (9 minutes).
