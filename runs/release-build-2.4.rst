Release 2.4 build
=================

Release 2.4 writes the Liberty models of both layouts again, from the pins.
The layouts are release 2.3's, route-18 and compact-6, in the same build
folder, and the RTL, constraints, flow and limits are unchanged. The models
were written with ``make check_views`` and ``make VARIANT=compact
check_views`` at ``NUM_CORES=4``, side by side, on the view writer of commit
ef56ced, and release-13 and release-14 judged that commit.

The cause
---------

The constraints drive every input, ``core_clk`` and ``reg_clk`` among them,
through an ``sg13g2_buf_4``, and the timer counts that buffer's delay into
the pin net. The models of release 2.3 were timed that way, so each arc held
the buffer's delay, and a chip that drives the block's pins with its own
driver counts a driver again. On the clock pins the held delay reached every
clock-to-output arc, every insertion delay and the clock latency inside every
input arc. Its size, read on route-18 as the arrival at the clock port's one
load (its root buffer) less the arrival at the port, at each corner with the
grade's derates:

.. list-table::
   :header-rows: 1

   * - clock pin, edge
     - slow, late
     - slow, early
     - fast, late
     - fast, early
   * - ``core_clk`` and ``reg_clk``, rising
     - 52.7 ps
     - 47.7 ps
     - 24.9 ps
     - 22.6 ps
   * - ``core_clk`` and ``reg_clk``, falling
     - 45.7 ps
     - 41.4 ps
     - 21.5 ps
     - 19.4 ps

The fast model serves hold at the chip, so its clock-to-output arcs were
22.6 ps late and output hold at the chip read 22.6 ps better than the block
gives. The slow model's were 52.7 ps late, which is pessimistic for setup.
On the data inputs the held delay of their own driver (31 ps on
``adc_sample[0]`` up to 56.5 ps on ``reg_addr[0]`` at the slow corner) and
the clock's partly cancelled. The integration notes of
release 2.3 described the data inputs' share and not the clock's.

The change
----------

``flow/write_liberty.tcl`` reads, before it walks any path, the arrival at
every load of every input's pin net and at the port, for each side and edge.
It then takes the difference out of the data of each input arc (at the load
that the path passes), out of the clock latency in each arc (at the clock
port's one load, on the side that the check uses), out of every
clock-to-output arc and out of the insertion delays. The tables stay at the
slew that the buffer gives at the pin. ``scripts/check_liberty.tcl`` takes
the delay out of the block's figures its own way, over all loads of a pin
net, the latest on the late side and the earliest on the early side.

``scripts/compare_model.tcl`` had set the driving cells aside in the model
session, since the model held them. It now lets them drive the model's pins
as they drive the block's, so the model's input capacitance is exercised.
The first run of that kind passed on route-18 but showed the same +5.8 ps
on the hold of every ``adc_sample`` bit at the slow corner, and compact-6
failed on ``reg_addr[5]`` (+14.1 ps). The model session had read no grade,
so the driving cells in it were not derated, while the flat session derates
them. The model session now reads the grade and sets the model's own cell to
a derate of 1.0, since the model already holds the block's derates, and the
differences fell to those below.

Figures
-------

Against release 2.3's models (the committed views before ef56ced), both
layouts:

.. list-table::
   :header-rows: 1

   * - arcs
     - slow model
     - fast model
   * - clock-to-output, every arc
     - −52.7 ps
     - −22.6 ps
   * - insertion delay, ``core_clk`` latest
     - 2.130 to 2.078 ns (route-18), 2.088 to 2.036 ns (compact-6)
     - 0.938 to 0.913 ns (route-18), 0.945 to 0.920 ns (compact-6)
   * - input setup
     - −62.8 to +21.3 ps
     - −27.8 to +11.5 ps
   * - input hold
     - −28.8 to +5.5 ps
     - −14.9 to +0.9 ps
   * - transitions
     - unchanged
     - unchanged

``make check_views``, the last of three runs on each layout (the first
failed in the model session, which did not read the kit's library for the
driving cell, and the second on compact-6 as told above):

.. list-table::
   :header-rows: 1

   * - check
     - route-18
     - compact-6
   * - ``check_liberty.tcl``, slow: 180 setup, 162 hold, 560
       clock-to-output, 8 insertion arcs
     - pass, largest difference 2.1 ps (a transition)
     - pass, 3.8 ps (a transition)
   * - ``check_liberty.tcl``, fast
     - pass, 1.2 ps
     - pass, 2.0 ps
   * - ``compare_model.tcl``, slow: 91 input setup, 81 input hold, 132
       output setup
     - pass, largest −3.7 ps (``reg_req`` setup), +3.8 ps
       (``adc_sample[16]`` hold), +3.1 ps (``readout_data[41]``)
     - pass, largest −8.7 ps and +9.2 ps (``reg_addr[5]`` setup and hold),
       +4.1 ps (``beam_permit``)
   * - ``compare_model.tcl``, fast: 91 input setup, 81 input hold, 132
       output hold
     - pass, largest −2.6 ps, +2.8 ps (``adc_sample[16]``), −2.6 ps
       (``dac_baseline[2]``)
     - pass, largest −4.0 ps and +4.4 ps (``reg_addr[5]``), −3.6 ps
       (``beam_permit``)
   * - ``tests/view_checks_bad_input.sh``
     - 34 of 34 bad inputs refused for their reasons
     - 34 of 34

The new bad input, ``tests/cases/liberty_fast_clock_driver.awk``, adds the
22.6 ps back to the fast model's clock-to-output and insertion arcs.
``check_liberty.tcl`` fails it on all 8 insertion arcs, and
``compare_model.tcl`` on 65 of 132 output holds on route-18 (108 on
compact-6), by up to +20.6 ps.

Both LEF abstracts came out byte-equal to the committed ones.

Release runs
------------

Release-13 (``signoff run signoff/loss_processor.toml --release -j 8 --out
build/signoff/release-13``, route-18) and release-14 (the same with
``signoff/loss_processor_compact.toml -j 6``, compact-6) ran side by side at
commit ef56ced and each gave SIGNOFF PASS with 32 checks passed (frozen and
levels with nothing to judge), among them ``rebuilt`` (the LEF and both new
Liberty models equal to the ones just built) and ``record`` (20 of 20
recorded figures within 2%). Their figures are release-11's and release-12's:
setup +0.143 ns and +0.234 ns, hold +0.057 ns and +0.100 ns, 36.19 mW and
35.45 mW. They took 39 and 37 minutes; the longest check was ``drc`` in
release-13 (35 minutes) and ``ir`` in release-14 (30 minutes).
``runs/excerpts-2.4.txt`` holds the verdicts and the view checks' summary
lines of both layouts.

What stays open
---------------

- The delay taken out is the arrival at the load less the arrival at the
  port, so it also holds the port wire's delay up to that load, which the
  model then leaves out. On the clock pins the timer gives that wire 0.0 ps
  at four digits (compact-6, slow), and it was not measured apart on the
  data inputs.
- A Liberty pin holds one lumped capacitance, so a chip driver sees the pin
  net without its resistance. That is the largest part of what is left in
  the comparison, 9.2 ps on ``reg_addr[5]`` of compact-6 at the slow corner
  against a tolerance of 10 ps.
- Setup and hold are scalars at the slew that an ``sg13g2_buf_4`` gives at
  each pin, as before.
