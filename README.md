# Loss processor

The loss processor is the digital core of a four-pad diamond beam-loss monitor.
At 120 MHz it restores the baseline of every pad, resolves piled-up pulses and
tags each hit with its bunch slot and amplitude class, drives the beam permit
and the injection inhibit from gap and injection sums, and streams per-slot
histograms from eight 512 × 64 SRAM macros. It is one flat block on IHP
SG13G2, closed at the slow corner with the end-of-life derate.

![Standard cells of the release run shaded by unit, with the eight SRAM macros](runs/layout.png)

## Status

Release 1.1 closes the clock trunk rule. Its layout was built from a clean
checkout into an empty build folder (run route-10), and the sign-off
command's release run on it gave SIGNOFF PASS (release-2). The *Release
notes* give the commits, the verdicts, what changed since release 1.0 and
what is open. Release 1.0 is commit f048116 (built as route-8).

The trunk nets are now routed first, on their own, on Metal4 and Metal5, and
held while the other nets are routed. The project's trunk check passes on
route-10 for all 632 trunk nets, width, pin access and spacing.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with end-of-life derate | 8.333 ns (120 MHz) | setup +0.222 ns func slow, hold +0.091 ns func fast, +0.037 ns shift fast | signoff-7 |
| register clock | 40 ns (25 MHz) | met in both modes | signoff-7 |
| clock uncertainty, setup and hold | 0.25 ns and 0.05 ns | in force, `sdc` check passes | signoff-7 |
| late cell derate at the slow corner | 1.113 (5% OCV and 6% ageing) | in force, `sdc` check and own clock check pass | signoff-7, own check on route-10 |
| maximum transition, data and clock | 1.0 ns and 0.4 ns | met; clock at most 0.186 ns at every tree pin | signoff-7, own check on route-10 |
| clock insertion delay | 2.7 ns | 2.069 ns | own check on route-10 |
| clock skew | 0.6 ns | 0.436 ns over every register and SRAM clock pin | own check on route-10 |
| clock trunks on Metal4 and Metal5 at double width and spacing | every net above the leaf buffers | all 632 trunk nets: 37.4 mm Metal4 and 57.3 mm Metal5, no lower-layer piece away from a pin, no shape of another net within 0.42 um | own check on route-10 |
| front-end delays at the pin | 5.4 ns each way | met, worst setup +0.254 ns (`dac_baseline[29]`), worst hold +0.263 ns (fast) | front-end report of route-10 |
| turn marker and injection flag input delay | 3.7 ns | met | signoff-7 |
| permit output delay | 3.3 ns | met | signoff-7 |
| readout delays | 4.2 ns each way | met | signoff-7 |
| register port delays | 18 ns each way | met | signoff-7 |
| scan shift delays at 25 MHz | 16 ns each way | met, setup +3.970 ns, hold +0.037 ns | signoff-7 |
| static drop per rail | 2% | 0.20% (2.45 mV), fed where TopMetal2 straps every 300 um cross | signoff-7 |
| die area | at most 3,536,200 um² | 3,536,139 um² (2,368.32 × 1,493.10 um) | signoff-7 |
| die aspect, long side south | 1.58 to 1.62 | 1.586 | signoff-7 |
| utilization | 52% at the RTL freeze | 51.9% at floorplan, 59.4% routed | route-10, signoff-7 |
| standard cells | about 31,000 planned | 41,282 logic cells at synthesis (`TRACKED_PULSES` 2); the specification corrects the planned size to the first synthesis, 41,465 cells, and the sign-off command's `size` check passes up to 1.5 times that (62,198), twice the requirements' 31,000 | signoff-7 |
| hit queue overflows under the sustained load | 0 | 0 | signoff-7 (`+test=workload`) |
| permit latency | 14 cycles | 11 cycles | signoff-7 (`+test=workload`) |
| hits per slot, sustained | at least 4.0 | 4.0 | signoff-7 (`+test=workload`) |
| DRC and LVS | clean, no waiver | DRC 0 markers, LVS clean | signoff-7, release-2 |
| power on the workload | none | 46.8 mW | signoff-7 |

## Build and test

```
make ci            # every landing: grade tests, testbench, mutants, coverage, flow to global placement, early sign-off
make signoff       # the whole flow from the sources to the hand-off views, the sign-off command and the own checks
make checks        # the project's own layout checks on the routed database
make check_views   # the hand-off views against the routed block, and each view check against its bad inputs
make paths         # the twenty worst setup and hold paths by mode and corner
```

`make` alone does what `make signoff` does. Each flow step reruns when the
content of its inputs changes. `make signoff` took 86 minutes at 12
threads and runs outside CI. The project needs these tools:

- the `signoff` command, which signs the block off
- OpenROAD-flow-scripts, with OpenROAD and OpenSTA
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout with its Python module, which OpenROAD's Python also loads for the
  layout picture
- Python 3 with PyYAML
- the IHP SG13G2 PDK

The sign-off command does not measure utilization, clock skew and insertion
delay over every sink, clock slew at every tree pin, the Metal4/Metal5 trunk
rule (its routing check holds nets with a non-default rule to the LEF's
spacing, not to the rule's), the end-of-life derate in force, scan flush and
four-state reset. The project's own checks do (`make checks`), each with a
failing case under `tests/cases`. `tests/clock_gate_check.sh` (in `make ci`)
runs the testbench with a checker bound into every clock gate, which the
sign-off bench may not hold, and five planted faults show that it fails.

## Hand-off views

| view | file in `build/views` | made by | checked by |
|---|---|---|---|
| GDS with the macros merged | `loss_processor.gds` | the flow's GDS step (`make final`) | sign-off `drc` and `lvs` |
| LEF abstract | `loss_processor.lef` | `flow/write_lef.tcl` | `scripts/check_lef.tcl`, sign-off `rebuilt` |
| Liberty, slow corner with the grade's derates, latest clock-to-output | `loss_processor_slow.lib` | `flow/write_liberty.tcl` | `scripts/check_liberty.tcl`, `scripts/compare_model.tcl`, sign-off `rebuilt` |
| Liberty, fast corner, earliest clock-to-output | `loss_processor_fast.lib` | `flow/write_liberty.tcl` | `scripts/check_liberty.tcl`, `scripts/compare_model.tcl`, sign-off `rebuilt` |
| gate netlist with the scan chains | `loss_processor.v` | the flow's final step | sign-off `gatesim`, own scan flush and four-state reset |
| parasitics | `loss_processor.spef` | the flow's final step | read by the view writers and checks, not checked on its own |
| constraints, func and shift | `loss_processor_func.sdc`, `loss_processor_shift.sdc` | `flow/write_sdc.tcl` | not checked on their own |
| front-end interface timing | `loss_processor_front_end.rpt` | `flow/front_end_report.tcl` | `scripts/check_front_end_report.py` |

The LEF abstract and both Liberty models are also committed under `views/`,
and the sign-off command holds them equal to the ones just built.
`scripts/compare_model.tcl` times each model as one cell in a wrapper against
the routed block flat in the same wrapper, port by port.

## RTL freeze

The RTL is frozen at commit fa9af54. Its synthesis at `TRACKED_PULSES` = 2
gives 41,290 standard cells without buffers and 0.593 mm² of standard-cell
area beside 1.201 mm² of macros. At 52% utilization and 1.6:1 with the long
side south this gives a core of 2,348.16 × 1,470.42 um and a die of
2,368.32 × 1,493.10 um, which the flow now holds fixed. Later RTL changes need
a reason from a report, a review or a failing test.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC by mode and the grade settings |
| `flow/` | flow configuration and the project's hooks for every stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `views/` | the committed LEF abstract and Liberty models |
| `tests/` | inputs that the own checks are tested with, and the planted faults |
| `doc/` | specification, interface, integration notes, design review, verification, release notes |
| `runs/` | table of runs and a record of each run that decided something |
