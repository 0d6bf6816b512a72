# Loss processor

The loss processor is the digital core of a four-pad diamond beam-loss monitor.
At 120 MHz it restores the baseline of every pad, resolves piled-up pulses and
tags each hit with its bunch slot and amplitude class, drives the beam permit
and the injection inhibit from gap and injection sums, and streams per-slot
histograms from eight 512 × 64 SRAM macros. It is one flat block on IHP
SG13G2, closed at the slow corner with the end-of-life derate.

![Standard cells of the release build shaded by unit, with the eight SRAM macros](runs/layout.png)

## Status

Release 2.4 gives the Liberty models of both layouts from the pins: the
delay of the constraints' driver into each pin net, which a chip counts with
its own driver, is out of every arc (52.7 ps on the clock pins at the slow
corner, 22.6 ps at the fast). The layouts are release 2.3's, which mended
the readout drain to one record a cycle and rebuilt both on the mended RTL
(commit 3f988ab) with the flow of b1aebb6: the base's route-18, signed off by
signoff-20, and the compact derivative's compact-6, signed off by
signoff-21, each with SIGNOFF PASS and 31 checks passed. The release runs of
release 2.4 at commit ef56ced, release-13 and release-14, gave
SIGNOFF PASS with 32 checks passed, `rebuilt` and `record` among them. The table gives signoff-20 and the own checks on
route-18.

- Closed in release 2.4: the clock and input drivers held in the Liberty
  models. Closed in release 2.3: the drain rate (2,049 words in 2,049
  cycles with `readout_ready` high, the drain-rate bench), the base's shift
  hold (now +0.071 ns), a net that the extraction read in parts (the fill
  step writes its wire again), and mutant 12.
- Open: the electromigration result's assumed activation energy (0.9 eV)
  and current exponent (2), which the kit does not give, single-cut vias at
  a margin of about 4, and the derivative's decap density below the base's.
  The *Release notes* list every open item with its reason.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with end-of-life derate | 8.333 ns (120 MHz) | setup +0.143 ns func slow (`dac_baseline[14]`), hold +0.057 ns func fast, +0.071 ns shift fast | signoff-20 |
| register clock | 40 ns (25 MHz) | met in both modes | signoff-20 |
| clock uncertainty, setup and hold | 0.25 ns and 0.05 ns | in force, `sdc` check passes | signoff-20 |
| late cell derate at the slow corner | 1.113 (5% OCV and 6% ageing) | in force, `sdc` check and own clock check pass | signoff-20, own check on route-18 |
| maximum transition, data and clock | 1.0 ns and 0.4 ns | met, worst against its limit 0.465 ns of 0.595 ns at an SRAM write enable; clock at most 0.216 ns at every tree pin | signoff-20, own check on route-18 |
| clock insertion delay | 2.7 ns | 2.130 ns | own check on route-18 |
| clock skew | 0.6 ns | 0.475 ns over every register and SRAM clock pin | own check on route-18 |
| clock trunks on Metal4 and Metal5 at double width and spacing | every net above the leaf buffers | all 694 trunk nets, 38.7 mm Metal4 and 61.3 mm Metal5, routed first and held; no lower-layer piece away from a pin, no other net within 0.42 um | own check on route-18 |
| front-end delays at the pin | 5.4 ns each way | worst setup +0.170 ns (`dac_baseline[14]`), worst hold +0.208 ns (`adc_sample[14]`, fast) | front-end report of route-18 |
| turn marker and injection flag, permit, readout and register port delays | 3.7, 3.3, 4.2 and 18 ns | met | signoff-20 |
| scan shift delays at 25 MHz | 16 ns each way | setup +4.106 ns, hold +0.071 ns (`scan_out[4]`) | signoff-20 |
| static drop per rail | 2% | 0.08% (1.00 mV on `VDD`), fed where TopMetal2 straps every 300 um cross | signoff-20 |
| electromigration, 15 years at 125 °C | the kit's DC average densities, derated | every element passes; worst margin 2.16 (Metal1 rail), 3.99 (single cut of a memory clock net) | `make em` on route-18 with signoff-20's drop run |
| die area | at most 3,536,200 um² | 3,536,139 um² (2,368.32 × 1,493.10 um) | signoff-20 |
| die aspect, long side south | 1.58 to 1.62 | 1.586 | signoff-20 |
| utilization | 52% at the RTL freeze | 52.2% at floorplan, 60.5% routed with 1.05% of spares | synthesis of route-18, own spare check on route-18 |
| standard cells | about 31,000 planned, corrected to 41,465 by the specification | 41,745 at synthesis (`TRACKED_PULSES` 2); `size` passes, 41,740 of at most 62,198 | signoff-20 |
| queue overflows, permit latency and hits per slot under the sustained load | 0, 14 cycles, at least 4.0 | 0, 11 cycles (masked pads or not), 4.0 | signoff-20 (`+test=workload`, `+test=mask`) |
| DRC and LVS | clean, no waiver | DRC 0 markers, LVS clean | signoff-20 |
| power on the workload | 40 mW | 36.19 mW; 37.61 mW with the macro clock pins weighted by the workload's enable states | signoff-20, `make power_breakdown` |
| spare cells | near every unit | 98 islands; farthest cell 191.9 um from a spare flip-flop and 166.4 um from a spare gate (limit 220 um); every island within 338.4 um of a free leaf load (limit 400 um) | own check on route-18 |
| scan chains | every chain known after reset | 8 chains, each ending on a register with an asynchronous reset; flush in 1,532 shift cycles; four-state reset passes on the RTL and the netlist | own checks on route-18 |

No speed grade is planned. The SRAM read into stage D sets the shortest
period at about 8.03 ns on route-18 (`make headroom`), and the integration
notes' *Frequency headroom* gives every path class. The run record
*Release 2.3 build* gives the electromigration result of both layouts, and
*Electromigration at end of life* the method and every element class.

The compact derivative (`loss_processor_compact`, `make VARIANT=compact`)
puts the same netlist in 80% of the die area, 2,125.92 × 1,330.56 um
(2,828,664 um², aspect 1.598). Signoff-21 on compact-6 gives setup
+0.234 ns, hold +0.128 ns in func and +0.100 ns in shift, a drop of 0.12%
and 35.45 mW (36.87 mW with the macros' enable states), and the own clock
check 2.088 ns of insertion and 0.451 ns of skew. The integration notes'
*Compact derivative* gives its target table and layout picture.

## Build and test

```
make ci                       # every landing: frozen RTL, tests, testbench, mutants, flow to placement, early sign-off
make signoff                  # RTL to GDS, hand-off views, the sign-off command, power breakdown, own and view checks
make VARIANT=compact signoff  # the same for the compact derivative, in build/compact
make checks                   # the project's own layout checks on the routed database, make em among them
make check_views              # the hand-off views against the routed block
make em                       # electromigration of the supply grid and of every net
```

`make` alone does what `make signoff` does, and neither runs in CI. The
trial change in metal (`make trial_change`, `trials/spare_clock/`) and
`scripts/report_eco.tcl` are outside the build and CI, and the layouts of
this release do not need them. They last ran at commits 36ed17e (run
change-1) and b16ff92 (release 1.3). A flow step reruns
when the content of its inputs changes. Every target takes `VARIANT=compact`,
which adds `flow/compact.mk` to the flow's settings and builds in its own
folder. The verification document's *Reports and analyses* lists the other
targets, and the *Release notes* give the build times.

The project needs these tools:

- the `signoff` command, which signs the block off
- OpenROAD-flow-scripts, with OpenROAD and OpenSTA
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout with its Python module, also loaded by OpenROAD for the picture
- Python 3.11 or later with PyYAML
- the IHP SG13G2 PDK, whose technology LEF gives the electromigration limits

The sign-off command does not measure utilization, clock skew and insertion
delay over every sink, clock slew at every tree pin, the Metal4/Metal5 trunk
rule (its routing check holds nets with a non-default rule to the LEF's
spacing, not to the rule's), the end-of-life derate in force, scan flush and
four-state reset, the spare cells, the power with the macros' joint enable
states, nor current density against electromigration. The project's own
checks do (`make checks`), each with a failing case under `tests/cases` or a
planted fault, and the verification document's *Own checks* lists them.

## Hand-off views

| view | file in `build/views` | made by | checked by |
|---|---|---|---|
| GDS with the macros merged | `loss_processor.gds` | the flow's GDS step (`make final`) | sign-off `drc` and `lvs` |
| LEF abstract | `loss_processor.lef` | `flow/write_lef.tcl` | `scripts/check_lef.tcl`, sign-off `rebuilt` |
| Liberty, slow corner with the grade's derates, latest clock-to-output | `loss_processor_slow.lib` | `flow/write_liberty.tcl` | `scripts/check_liberty.tcl`, `scripts/compare_model.tcl`, sign-off `rebuilt` |
| Liberty, fast corner, earliest clock-to-output | `loss_processor_fast.lib` | `flow/write_liberty.tcl` | `scripts/check_liberty.tcl`, `scripts/compare_model.tcl`, sign-off `rebuilt` |
| gate netlist with the scan chains | `loss_processor.v` | the flow's final step | sign-off `gatesim`, own scan flush, four-state reset and threshold test |
| parasitics | `loss_processor.spef` | the flow's final step | read by the view writers and checks, not checked on its own |
| constraints, func and shift | `loss_processor_func.sdc`, `loss_processor_shift.sdc` | `flow/write_sdc.tcl` | not checked on their own |
| front-end interface timing | `loss_processor_front_end.rpt` | `flow/front_end_report.tcl` | `scripts/check_front_end_report.py` |

The LEF and both Liberty models are also committed under `views/` (the
derivative's in `views/compact/`), and the sign-off command holds them equal
to those just built. The integration notes' *Views and timing model* describes
them.

## Folders

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, frozen, with the hashes of the freeze |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC by mode and the grade settings |
| `flow/` | flow configuration and the project's hooks for every stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, their shared part, the specification's limits and the feed points |
| `views/` | the committed LEF abstract and Liberty models, the derivative's in `views/compact/` |
| `trials/` | configurations of the trial runs, what-ifs and the trial change |
| `tests/` | benches of their own, inputs of the own checks' tests, the runners' shared helpers, planted faults |
| `doc/` | specification, interface, integration notes, design review, verification, release notes |
| `runs/` | table of runs and a record of each run that decided something |
