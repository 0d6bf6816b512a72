# Loss processor

The loss processor is the digital core of a four-pad diamond beam-loss monitor.
At 120 MHz it restores the baseline of every pad, resolves piled-up pulses and
tags each hit with its bunch slot and amplitude class, drives the beam permit
and the injection inhibit from gap and injection sums, and streams per-slot
histograms from eight 512 × 64 SRAM macros. It is one flat block on IHP
SG13G2, closed at the slow corner with the end-of-life derate.

![Standard cells of the release run shaded by unit, with the eight SRAM macros](runs/layout.png)

## Status

Release 1.3 adds the register field `PERMIT_PAD_MASK` (address 0x00D), which
leaves chosen pads out of the four permit sums, as a change in metal only on
the spare cells of release 1.2. The change rewires 66 nets through 28 spare
cells of four islands, and the sign-off command's `frozen` check finds no
cell added, removed, moved or resized and the base layers, pins, outline,
ports and clock tree unchanged (signoff-9 on run eco-1). The release run of
the change gave SIGNOFF PASS (release-4, 33 checks passed). The *Release notes* give the
commits, the verdicts, what changed and what is open.

| release | commit | layout | what it adds | release run |
|---|---|---|---|---|
| 1.3 | b16ff92 | eco-1 (the change on route-11) | `PERMIT_PAD_MASK`, in metal on spare cells | release-4, SIGNOFF PASS |
| 1.2 | 6bcc92f | route-11 | 103 spare-cell islands in the base layers | release-3, SIGNOFF PASS |
| 1.1 | 4bb03cb | route-10 | clock trunks routed first, trunk rule met | release-2, SIGNOFF PASS |
| 1.0 | f048116 | route-8 | first closure and hand-off views | release-1, SIGNOFF PASS |

The base RTL in `rtl/` is frozen since the RTL freeze, and `rtl/frozen.sha256`
holds its hashes, which CI checks. `tb/` and `design.json` are the base's
too. The RTL and testbench changes of release 1.3 are `eco/pad_mask.patch`,
which make applies to a copy under `build/eco/source`. `make signoff` builds
the base from the frozen RTL (flow variant `base`), then the change
(`flow/eco_pad_mask.tcl` on the base's final database, variant `eco`), writes
the views of the change and signs it off with `signoff/loss_processor_eco.toml`.
`signoff/loss_processor.toml` is the base's configuration, which release 1.2
was signed off with at its commit. Release 1.3's layout was first built in
release 1.2's clean build folder, where make reran only the change's stages
(eco-1). A clean clone of commit 57f5b4e then built both from an empty folder
in 1 h 50 min at 12 threads (runs route-12 and eco-2): every database and
netlist is equal to route-11's and eco-1's, every figure of signoff-10 equals
release-4's, and the release run gave SIGNOFF PASS with 33 checks passed (release-5).

The clock trunks are routed first, on their own, on Metal4 and Metal5, and
held while the other nets are routed, and the change holds them again while
it routes. The project's trunk check passes on eco-1 for all 652 trunk nets,
width, pin access and spacing.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with end-of-life derate | 8.333 ns (120 MHz) | setup +0.245 ns func slow, hold +0.111 ns func fast, +0.058 ns shift fast | signoff-9 |
| register clock | 40 ns (25 MHz) | met in both modes | signoff-9 |
| clock uncertainty, setup and hold | 0.25 ns and 0.05 ns | in force, `sdc` check passes | signoff-9 |
| late cell derate at the slow corner | 1.113 (5% OCV and 6% ageing) | in force, `sdc` check and own clock check pass | signoff-9, own check on eco-1 |
| maximum transition, data and clock | 1.0 ns and 0.4 ns | met; clock at most 0.202 ns at every tree pin | signoff-9, own check on eco-1 |
| clock insertion delay | 2.7 ns | 2.088 ns | own check on eco-1 |
| clock skew | 0.6 ns | 0.470 ns over every register and SRAM clock pin, spares included | own check on eco-1 |
| clock trunks on Metal4 and Metal5 at double width and spacing | every net above the leaf buffers | all 652 trunk nets: 42.9 mm Metal4 and 62.9 mm Metal5, no lower-layer piece away from a pin, no shape of another net within 0.42 um | own check on eco-1 |
| front-end delays at the pin | 5.4 ns each way | met, worst setup +0.270 ns (`dac_baseline[23]`), worst hold +0.265 ns (fast) | front-end report of eco-1 |
| turn marker and injection flag input delay | 3.7 ns | met | signoff-9 |
| permit output delay | 3.3 ns | met | signoff-9 |
| readout delays | 4.2 ns each way | met | signoff-9 |
| register port delays | 18 ns each way | met | signoff-9 |
| scan shift delays at 25 MHz | 16 ns each way | met, setup +3.225 ns, hold +0.058 ns | signoff-9 |
| static drop per rail | 2% | 0.19% (2.31 mV), fed where TopMetal2 straps every 300 um cross | signoff-9 |
| die area | at most 3,536,200 um² | 3,536,139 um² (2,368.32 × 1,493.10 um) | signoff-9 |
| die aspect, long side south | 1.58 to 1.62 | 1.586 | signoff-9 |
| utilization | 52% at the RTL freeze | 51.9% at floorplan, 60.7% routed with 1.1% of spares | route-11, signoff-9 |
| standard cells | about 31,000 planned | 41,282 logic cells at synthesis (`TRACKED_PULSES` 2), 41,733 in the reference synthesis of the change; the specification corrects the planned size to the first synthesis, 41,465 cells, and the sign-off command's `size` check passes up to 1.5 times that (62,198), twice the requirements' 31,000 | signoff-8, signoff-9 |
| hit queue overflows under the sustained load | 0 | 0 | signoff-9 (`+test=workload`) |
| permit latency | 14 cycles | 11 cycles, masked pads or not | signoff-9 (`+test=workload`, `+test=mask`) |
| hits per slot, sustained | at least 4.0 | 4.0 | signoff-9 (`+test=workload`) |
| DRC and LVS | clean, no waiver | DRC 0 markers, LVS clean | signoff-9 |
| power on the workload | none | 50.7 mW (46.8 mW without spares in release 1.1), 54% of it in the clock network and 3.4 mW in the spares | signoff-9, signoff-10 |
| spare cells | near every unit | 103 islands; farthest standard cell 188.5 um from a spare flip-flop and 166.4 um from a spare gate in the base (route-11), 219.0 um and 166.4 um from an unused one after the change (limit 220 um) | own check on route-11 and eco-1 |
| metal-only change | no cell added, removed, moved or resized; base layers, pins, outline, ports and clock tree kept | 0, 0, 0, 0; 70 nets rerouted; `frozen` passes | signoff-9 |

## Power and the next base

On the testbench's workload release 1.3 draws 50.68 mW (signoff-10, typical
corner, an estimate since the SRAM model is typical only). The clock network
takes 54% of it and the spare cells 3.4 mW, mostly the clock pins of the
spare flip-flops and the leaves that reach only them (*Workload power of
release 1.3* in runs/). Trials to the clock tree, each estimated by one
method that is applied to the base at the same stage, judged the measures,
and the specification's *Release 2.0 plan* takes those that they support: a
lighter clock tree, spare flip-flops off the tree on islands that serve
logic, clock gates on rarely updated registers, an operand register ahead of
the speculative multipliers, the read enable of idle macros, the pad mask in
the RTL and scan chains that end on reset registers. It expects 36.6 mW and
holds 40 mW as its limit.

| analysis | scripts | command |
|---|---|---|
| power by group of a sign-off run | `scripts/power_groups.tcl`, `scripts/power_breakdown.py` | `make power_breakdown` |
| spare islands against the logic, and the tree that reaches only spares | `scripts/spare_islands.tcl`, `scripts/spare_tree_cost.tcl` | `make spare_islands` |
| a trial to the clock tree (or routed) | `trials/NAME/`, `scripts/run_trial.sh` | `make trial-NAME` |
| an activity what-if on the base's tree stage | `trials/NAME/override.tcl` | `make whatif-NAME` |

## Build and test

```
make ci            # every landing: frozen RTL, grade tests, testbench of the base and of the change, mutants, coverage,
                   # flow to global placement, early sign-off
make signoff       # the base from the frozen RTL, the change on it, the hand-off views, the sign-off command and the own checks
make eco           # the base and the change to the change's final database and GDS
make checks        # the project's own layout checks on the routed database
make check_views   # the hand-off views against the routed block, and each view check against its bad inputs
make paths         # the twenty worst setup and hold paths by mode and corner
```

`make` alone does what `make signoff` does. Each flow step reruns when the
content of its inputs changes. From an empty build folder at 12 threads
(route-12 and eco-2) the base took 30 minutes to its final database, the
change 23 more to its GDS, the views 14, the sign-off command 29, and the own
checks and view checks 15. `make signoff` runs outside CI. The project needs these tools:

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
four-state reset, nor the spare cells. The project's own checks do (`make checks`), each with a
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
| `rtl/` | SystemVerilog RTL, one module per file, frozen, with the hashes of the freeze |
| `tb/` | self-checking testbench and reference model |
| `eco/` | the RTL and testbench changes of release 1.3 as one patch |
| `constraints/` | SDC by mode and the grade settings |
| `flow/` | flow configuration and the project's hooks for every stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `views/` | the committed LEF abstract and Liberty models |
| `trials/` | configurations of the trial runs and what-ifs for the next base |
| `tests/` | inputs that the own checks are tested with, and the planted faults |
| `doc/` | specification, interface, integration notes, design review, verification, release notes |
| `runs/` | table of runs and a record of each run that decided something |
