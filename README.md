# Loss processor

The loss processor is the digital core of a four-pad diamond beam-loss monitor.
At 120 MHz it restores the baseline of every pad, resolves piled-up pulses and
tags each hit with its bunch slot and amplitude class, drives the beam permit
and the injection inhibit from gap and injection sums, and streams per-slot
histograms from eight 512 × 64 SRAM macros. It is one flat block on IHP
SG13G2, closed at the slow corner with the end-of-life derate.

![Standard cells of the release run shaded by unit, with the eight SRAM macros](runs/layout.png)

## Status

Release 2.1 adds the compact derivative, `loss_processor_compact`: the frozen
RTL and netlist of release 2.0 in an outline one fifth smaller (die
2,125.92 × 1,330.56 um, 2,828,664 um², within the specification's
2,829,000 um²), built by `make VARIANT=compact` and signed off by
`signoff/loss_processor_compact.toml`. Release 2.0 stays the base, and its
layout rebuilt from an empty folder equals route-15. Release 2.1 also closes
open items of release 2.0: the integration notes give route-15's figures, the
hit-queue overflow logic and the clock gates of the tracked lists have benches
of their own, the test runners share their helpers, and the shift-mode hold at
the fast corner is explained in a record of its own. Two clean clones built
the release side by side from empty folders at 8 threads: the base's layout (route-16) is byte-equal to route-15 and its
release run gave SIGNOFF PASS with 32 checks passed (release-7); the
derivative (compact-2) gave SIGNOFF PASS with 32 checks passed (release-8). The
*Release notes* give the commits, the verdicts, what changed and what is open.

| release | commit | layout | what it adds | release run |
|---|---|---|---|---|
| 2.1 | e77fc00 | route-16 (base), compact-2 (compact) | the compact derivative, overflow and gate-activity benches, shared test helpers | release-7 and release-8, SIGNOFF PASS |
| 2.0 | 6af973a | route-15 | pad mask in the RTL, workload power under 40 mW, unclocked spares, chains ending on reset registers | release-6, SIGNOFF PASS |
| 1.3 | b16ff92 | eco-1 (the change on route-11) | `PERMIT_PAD_MASK`, in metal on spare cells | release-4, SIGNOFF PASS |
| 1.2 | 6bcc92f | route-11 | 103 spare-cell islands in the base layers | release-3, SIGNOFF PASS |
| 1.1 | 4bb03cb | route-10 | clock trunks routed first, trunk rule met | release-2, SIGNOFF PASS |
| 1.0 | f048116 | route-8 | first closure and hand-off views | release-1, SIGNOFF PASS |

Each release is built from its own commit in a clean clone with
`make signoff` at the thread count of its release build, `NUM_CORES=8` for
releases 2.0 and 2.1 and `NUM_CORES=12` for the earlier ones (release 2.1's
derivative with `make VARIANT=compact signoff NUM_CORES=8`; release 1.3
builds the base and then the change), and is judged there with `signoff run
signoff/loss_processor.toml --release` (release 1.3:
`signoff/loss_processor_eco.toml`; the derivative:
`signoff/loss_processor_compact.toml`). The `lock` check of releases 1.0 to
1.3 compares them against today's limits and testbench, which hold the mask
test and the power limit of release 2.0, so it fails for each of them, and so
does the power goal. At release 2.0's commit `lock` fails on one file alone,
the derivative's limits, which that commit does not hold.

The clock trunks are routed first, on their own, on Metal4 and Metal5, and
held while the other nets are routed. The project's trunk check passes for
all 679 trunk nets. The base's figures below are those of route-15; its
rebuild route-16 gave the same 18 recorded sign-off figures and the same own
check results.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with end-of-life derate | 8.333 ns (120 MHz) | setup +0.157 ns func slow (`dac_baseline[12]`), hold +0.077 ns func fast, +0.019 ns shift fast | signoff-13 |
| register clock | 40 ns (25 MHz) | met in both modes | signoff-13 |
| clock uncertainty, setup and hold | 0.25 ns and 0.05 ns | in force, `sdc` check passes | signoff-13 |
| late cell derate at the slow corner | 1.113 (5% OCV and 6% ageing) | in force, `sdc` check and own clock check pass | signoff-13, own check on route-15 |
| maximum transition, data and clock | 1.0 ns and 0.4 ns | met; data at most 0.876 ns, clock at most 0.260 ns at every tree pin | signoff-13, own check on route-15 |
| clock insertion delay | 2.7 ns | 2.119 ns | own check on route-15 |
| clock skew | 0.6 ns | 0.457 ns over every register and SRAM clock pin | own check on route-15 |
| clock trunks on Metal4 and Metal5 at double width and spacing | every net above the leaf buffers | all 679 trunk nets: 39.8 mm Metal4 and 60.4 mm Metal5, no lower-layer piece away from a pin, no shape of another net within 0.42 um | own check on route-15 |
| front-end delays at the pin | 5.4 ns each way | met, worst setup +0.186 ns (`dac_baseline[12]`), worst hold +0.223 ns (`adc_sample[3]`, fast) | front-end report of route-15 |
| turn marker and injection flag input delay | 3.7 ns | met | signoff-13 |
| permit output delay | 3.3 ns | met | signoff-13 |
| readout delays | 4.2 ns each way | met | signoff-13 |
| register port delays | 18 ns each way | met | signoff-13 |
| scan shift delays at 25 MHz | 16 ns each way | met, setup +4.196 ns, hold +0.019 ns | signoff-13 |
| static drop per rail | 2% | 0.08% (1.01 mV), fed where TopMetal2 straps every 300 um cross | signoff-13 |
| die area | at most 3,536,200 um² | 3,536,139 um² (2,368.32 × 1,493.10 um) | signoff-13 |
| die aspect, long side south | 1.58 to 1.62 | 1.586 | signoff-13 |
| utilization | 52% at the RTL freeze | 52.0% at floorplan, 60.2% routed with 1.05% of spares routed | synthesis of route-15, own spare check on route-15 |
| standard cells | about 31,000 planned | 41,174 logic cells at synthesis (`TRACKED_PULSES` 2); the specification corrects the planned size to the first synthesis of release 1.0, 41,465 cells, and the sign-off command's `size` check passes up to 1.5 times that (62,198) | signoff-13 |
| hit queue overflows under the sustained load | 0 | 0 | signoff-13 (`+test=workload`) |
| permit latency | 14 cycles | 11 cycles, masked pads or not | signoff-13 (`+test=workload`, `+test=mask`) |
| hits per slot, sustained | at least 4.0 | 4.0 | signoff-13 (`+test=workload`) |
| DRC and LVS | clean, no waiver | DRC 0 markers, LVS clean | signoff-13 |
| power on the workload | 40 mW (the specification's limit for release 2.0) | 35.97 mW; 37.39 mW with the macro clock pins weighted by the workload's enable states | signoff-13, `make power_breakdown` |
| spare cells | near every unit | 98 islands; farthest standard cell 210.0 um from a spare flip-flop and 198.3 um from a spare gate (limit 220 um); every island within 369.1 um of a free leaf load (limit 400 um) | own check on route-15 |
| scan chains | every chain known after reset | 8 chains, each ending on a register with an asynchronous reset; scan flush in 1,532 shift cycles; four-state reset passes on the RTL and on the netlist | own checks on route-15 |

### Compact derivative

The derivative is judged against every target of the base, with the die area
held to 2,829,000 um². Its release build is compact-2, a clean clone of
commit 2547873 (the flow of this release) built from an empty folder with
`make VARIANT=compact signoff NUM_CORES=8`, and its sign-off run is
signoff-16. The floorplan and the attempt before it are in the run record
*Compact derivative*.

![Standard cells of the compact derivative shaded by unit](runs/layout-compact.png)

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with end-of-life derate | 8.333 ns (120 MHz) | setup +0.017 ns func slow (`dac_baseline[19]`), hold +0.072 ns func fast, +0.035 ns shift fast (`scan_in[4]`) | signoff-16 |
| register clock | 40 ns (25 MHz) | met in both modes | signoff-16 |
| clock uncertainty and late derate | 0.25/0.05 ns, 1.113 | in force, `sdc` check and own clock check pass | signoff-16, own check on compact-2 |
| maximum transition, data and clock | 1.0 ns and 0.4 ns | met; clock at most 0.321 ns at every tree pin; clock-pin slew 94.0 ps at typ (sign-off limit 150 ps) | signoff-16, own check on compact-2 |
| clock insertion delay | 2.7 ns | 2.349 ns | own check on compact-2 |
| clock skew | 0.6 ns | 0.446 ns over every register and SRAM clock pin | own check on compact-2 |
| clock trunks on Metal4 and Metal5 at double width and spacing | every net above the leaf buffers | all 709 trunk nets: 40.4 mm Metal4 and 62.6 mm Metal5, no lower-layer piece away from a pin, no shape of another net within 0.42 um | own check on compact-2 |
| front-end delays at the pin | 5.4 ns each way | met, worst setup +0.048 ns (`dac_baseline[19]`), worst hold +0.171 ns (`adc_sample[20]`, fast) | front-end report of compact-2 |
| turn marker and injection flag, permit, readout, register port | 3.7, 3.3, 4.2 and 18 ns | met | signoff-16 |
| scan shift delays at 25 MHz | 16 ns each way | met, setup +3.453 ns, hold +0.035 ns | signoff-16 |
| static drop per rail | 2% | 0.15% (1.83 mV), fed where TopMetal2 straps every 300 um cross (112 points a net) | signoff-16 |
| die area | at most 2,829,000 um² | 2,828,664 um² (2,125.92 × 1,330.56 um) | signoff-16 |
| die aspect, long side south | 1.58 to 1.62 | 1.598 | signoff-16 |
| utilization | 65.2% planned at the floorplan | 65.1% at the floorplan, 75.4% routed (cells and macros over the core) | `flow/outline.tcl` in compact-2, signoff-16 |
| standard cells | as the base | 41,172 logic cells, the base's netlist | signoff-16 |
| queue overflows, permit latency, hits per slot | 0, 14 cycles, at least 4.0 | 0, 11 cycles, 4.0 | signoff-16 |
| DRC and LVS | clean, no waiver | DRC 0 markers, LVS clean | signoff-16 |
| power on the workload | 40 mW | 36.69 mW; 38.11 mW with the macro clock pins weighted by the workload's enable states | signoff-16, `make VARIANT=compact power_breakdown` |
| spare cells | reach 220 um, free leaf within 400 um | 75 islands; farthest standard cell 201.1 um from a spare flip-flop and 178.0 um from a spare gate; every island within 318.5 um of a free leaf load | own check on compact-2 |
| scan chains | every chain known after reset | 8 chains, each ending on a register with an asynchronous reset; scan flush in 1,532 shift cycles; four-state reset passes on the RTL and on the netlist | own check on compact-2 |

## Power

On the testbench's workload (`+test=workload`, the whole run) release 2.0
draws 35.97 mW at the typical corner (signoff-13), an estimate since the
SRAM model is typical only. The timer weighs a macro's `A_MEN`, `A_WEN` and
`A_REN` as independent, which books the macros' clock pins low, so
`make power_breakdown` also gives the total with the clock pins weighted by
the joint states that the workload holds (37.39 mW), and `make checks`
holds that total to 40 mW. The read enable of the macros is left as it is,
because qualifying it would lower the sign-off figure by 8.5 mW for a real
saving of 0.29 mW. The record *Workload power of release 2.0* in runs/ gives
the groups against release 1.3 and each measure's saving against the plan.
The compact derivative draws 36.69 mW on the same workload, 38.11 mW with the
macros' enable states (signoff-16 and its power breakdown). Its clock tree
takes 0.78 mW more than the base's, 0.39 mW of it in the 20 more delay cells
that balance its tree.

| group | release 1.3 (mW) | release 2.0 (mW) |
|---|---|---|
| clock tree | 16.09 | 8.58 |
| register clock pins | 10.85 | 7.82 |
| clock gates | 0.46 | 0.59 |
| spare cells | 3.43 | 0.00 |
| eight SRAM macros | 10.49 | 10.49 |
| registers without their clock part | 3.25 | 3.26 |
| combinational logic | 6.05 | 5.16 |
| fill, decap, tap and antenna cells | 0.07 | 0.07 |
| total (sign-off figure) | 50.68 | 35.97 |
| total with the macros' enable states | 52.10 | 37.39 |

| analysis | scripts | command |
|---|---|---|
| power by group of a sign-off run, with the corrected total | `scripts/power_groups.tcl`, `scripts/power_breakdown.py`, `scripts/memory_state_probe.sv` | `make power_breakdown` |
| spare islands against the logic, and the tree that reaches only spares | `scripts/spare_islands.tcl`, `scripts/spare_tree_cost.tcl` | `make spare_islands` |
| a trial to the clock tree (or routed) | `trials/NAME/`, `scripts/run_trial.sh` | `make trial-NAME` |
| an activity what-if on the base's tree stage | `trials/NAME/override.tcl` | `make whatif-NAME` |
| a change in metal that clocks two spare flip-flops, in a variant of its own | `trials/spare_clock/` | `make trial_change`, `make trial_change_signoff` |

## Build and test

```
make ci            # every landing: frozen RTL, grade tests, testbench, mutants, coverage, clock gate and
                   # threshold tests, flow to global placement with the constraint check, early sign-off
make signoff       # every level from the RTL to GDS, the hand-off views, the sign-off command, the power
                   # breakdown, the own checks and the view checks
make checks        # the project's own layout checks on the routed database
make check_views   # the hand-off views against the routed block, and each view check against its bad inputs
make paths         # the twenty worst setup and hold paths by mode and corner
make place         # placement with its timing, unit areas, region densities and picture, and the floorplan check
make VARIANT=compact signoff   # the same for the compact derivative, in build/compact
make VARIANT=compact power_sources   # its feed points, written into signoff/power_sources_compact.toml
```

Every target takes `VARIANT=compact`, which adds `flow/compact.mk` to the
flow's settings, builds in `build/compact` and signs off with
`signoff/loss_processor_compact.toml`. The base's settings, stages and
results do not change with it.

`make` alone does what `make signoff` does. Each flow step reruns when the
content of its inputs changes. From an empty build folder at 8 threads, with
the derivative built beside it (route-16), the base took 47 minutes to its
GDS, the views and path reports 14, the sign-off command 30, the power
breakdown 3, the own checks 17 and the view checks 9. The derivative
(compact-2) took 32 minutes from its clock tree to its GDS, 13 for the views
and path reports, 27 for the sign-off command, 24 for the power breakdown and
own checks and 9 for the view checks. Other runs shared the machine
throughout. `make signoff` runs outside CI.
The project needs these tools:

- the `signoff` command, which signs the block off
- OpenROAD-flow-scripts, with OpenROAD and OpenSTA
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout with its Python module, which OpenROAD's Python also loads for the
  layout picture
- Python 3.11 or later with PyYAML
- the IHP SG13G2 PDK

The sign-off command does not measure utilization, clock skew and insertion
delay over every sink, clock slew at every tree pin, the Metal4/Metal5 trunk
rule (its routing check holds nets with a non-default rule to the LEF's
spacing, not to the rule's), the end-of-life derate in force, scan flush and
four-state reset, the spare cells, nor the power with the macros' joint enable
states. The project's own checks do (`make checks`), each with a failing case
under `tests/cases` or a planted fault. `tests/clock_gate_check.sh` (in
`make ci`) runs the testbench with a checker bound into every one of the 182
clock gates, which the sign-off bench may not hold, and five planted faults
show that it fails.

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

The LEF abstract and both Liberty models are also committed under `views/`
(the derivative's under `views/compact/`, from `build/compact/views`), and
the sign-off command holds them equal to the ones just built.
`scripts/compare_model.tcl` times each model as one cell in a wrapper against
the routed block flat in the same wrapper, port by port.

## RTL freeze

The RTL of release 2.0 is frozen at commit 2b18d68, and `rtl/frozen.sha256`
holds its hashes, which CI checks. Its synthesis at `TRACKED_PULSES` = 2 gives
41,174 standard cells without buffers (41,465 planned, the first synthesis of
release 1.0) and 0.593 mm² of standard-cell area beside 1.201 mm² of macros,
52.0% of the core that the flow holds fixed since release 1.0 (2,348.16 ×
1,470.42 um, die 2,368.32 × 1,493.10 um). The compact derivative puts the
same netlist, synthesized to a byte-equal file, in a core of 2,105.76 ×
1,307.88 um, which it fills to 65.1%. Later RTL changes need a reason from
a report, a review or a failing test.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, frozen, with the hashes of the freeze |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC by mode and the grade settings |
| `flow/` | flow configuration and the project's hooks for every stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of the base, the compact derivative and the trial change, their shared part, the specification's limits and the feed points |
| `views/` | the committed LEF abstract and Liberty models, the derivative's in `views/compact/` |
| `trials/` | configurations of the trial runs, what-ifs and the trial change |
| `tests/` | benches of their own, inputs that the own checks are tested with, the runners' shared helpers, and the planted faults |
| `doc/` | specification, interface, integration notes, design review, verification, release notes |
| `runs/` | table of runs and a record of each run that decided something |
