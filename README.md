# Loss processor

The loss processor is the digital core of a four-pad diamond beam-loss monitor.
At 120 MHz it restores the baseline of every pad, resolves piled-up pulses and
tags each hit with its bunch slot and amplitude class, drives the beam permit
and the injection inhibit from gap and injection sums, and streams per-slot
histograms from eight 512 × 64 SRAM macros. It is one flat block on IHP
SG13G2, closed at the slow corner with the end-of-life derate.

![Standard cells of the release run shaded by unit, with the eight SRAM macros](runs/layout.png)

## Status

Release 2.2 adds an electromigration check at end of life for both layouts,
rebuilds the compact derivative with an earlier clock tree, states the
block's frequency headroom, and closes open items of release 2.1. The
figures below come from commit 186186f (flow) and its builds, whose
documents, views and record rows landed after it. Two clean clones built the
release at 8 threads: the base (route-17) is byte-equal to route-15 in its
netlist and its placed, tree, routed and final databases, and its release
run gave SIGNOFF PASS (release-9); the derivative (compact-5) gave SIGNOFF
PASS (release-10). `make em` passes on both layouts, and every own check and
view check passes. The *Release notes* give what changed and what is open.

- Closed: electromigration of the supply grid and of every clock and signal
  net on both layouts (`make em`, in `make checks` and in CI by its bad
  inputs); the derivative's tree (insertion 2.349 to 2.186 ns) with its DAC
  outputs at +0.219 ns in sign-off, above the base's +0.157 ns, and their
  shift hold at +0.094 ns; the derivative's scan ports' shift hold at
  +0.094 ns and more; the frequency headroom by path class; the integration
  figures from timer queries now from `make pad_channels`; the gate activity
  bench's first write after reset stated and checked; design review rows G1
  to G5 and L1 to L5.
- Open: the base keeps its shift hold of +0.019 ns at `scan_in[5]`, since
  the scan ports' repair is a derivative setting and the base stays as
  released; the derivative's decap cells (1.40 nF, 0.97 nF/mm² of rows)
  cannot reach the base's density in its rows; the electromigration result
  rests on the project's assumed activation energy (0.9 eV) and current
  exponent (2), since the kit gives neither, and RMS and peak currents are
  not judged; the other open items are listed in the *Release notes*.

| release | commit | layout | what it adds | release run |
|---|---|---|---|---|
| 2.2 | ac665fa (the base judged at 8999819) | route-17 (base), compact-5 (compact) | electromigration check, the derivative's earlier tree, frequency headroom | release-9 and release-10, SIGNOFF PASS |
| 2.1 | e77fc00 | route-16 (base), compact-2 (compact) | the compact derivative, overflow and gate-activity benches, shared test helpers | release-7 and release-8, SIGNOFF PASS |
| 2.0 | 6af973a | route-15 | pad mask in the RTL, workload power under 40 mW, unclocked spares, chains ending on reset registers | release-6, SIGNOFF PASS |
| 1.3 | b16ff92 | eco-1 (the change on route-11) | `PERMIT_PAD_MASK`, in metal on spare cells | release-4, SIGNOFF PASS |
| 1.2 | 6bcc92f | route-11 | 103 spare-cell islands in the base layers | release-3, SIGNOFF PASS |
| 1.1 | 4bb03cb | route-10 | clock trunks routed first, trunk rule met | release-2, SIGNOFF PASS |
| 1.0 | f048116 | route-8 | first closure and hand-off views | release-1, SIGNOFF PASS |

Each release is built from its own commit in a clean clone with
`make signoff` at the thread count of its release build, `NUM_CORES=8` for
releases 2.0 to 2.2 and `NUM_CORES=12` for the earlier ones (the derivative
with `make VARIANT=compact signoff NUM_CORES=8`; release 1.3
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
rebuilds route-16 and route-17 gave the same 18 recorded sign-off figures and
the same own check results.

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
held to 2,829,000 um². Its release build is compact-5 (clean clone, empty
build folder, `make VARIANT=compact signoff NUM_CORES=8`, flow of commit
186186f), its sign-off run signoff-18 and its release run release-10. The run
record *Compact derivative* gives the floorplan, the cause of compact-2's
later tree and the trials of its rebuild.

![Standard cells of the compact derivative shaded by unit](runs/layout-compact.png)

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with end-of-life derate | 8.333 ns (120 MHz) | setup +0.219 ns func slow (`dac_baseline[8]`), hold +0.104 ns func fast, +0.094 ns shift fast (`dac_baseline[5]`) | signoff-18 |
| DAC outputs (goal of release 2.2: at least the base's +0.15 ns) | 0 ns in sign-off | setup +0.219 ns, shift hold +0.094 ns at the fast corner; front-end registers 0.06 ns before the tree's mean (at most 0.10 ns) | signoff-18, front-end report of compact-5 |
| scan ports' shift hold (goal: at least +0.05 ns) | 0 ns in sign-off | +0.094 ns and more at every scan port (the DAC outputs are the worst shift hold) | signoff-18 |
| register clock | 40 ns (25 MHz) | met in both modes | signoff-18 |
| clock uncertainty and late derate | 0.25/0.05 ns, 1.113 | in force, `sdc` check and own clock check pass | signoff-18, own check on compact-5 |
| maximum transition, data and clock | 1.0 ns and 0.4 ns | met; clock at most 0.324 ns at every tree pin; clock-pin slew 100.9 ps at typ (sign-off limit 150 ps) | signoff-18, own check on compact-5 |
| clock insertion delay | 2.7 ns | 2.186 ns (compact-2: 2.349 ns) | own check on compact-5 |
| clock skew | 0.6 ns | 0.395 ns over every register and SRAM clock pin | own check on compact-5 |
| clock trunks on Metal4 and Metal5 at double width and spacing | every net above the leaf buffers | all 652 trunk nets: 38.6 mm Metal4 and 60.4 mm Metal5, no lower-layer piece away from a pin, no shape of another net within 0.42 um | own check on compact-5 |
| front-end delays at the pin | 5.4 ns each way | met, worst setup +0.249 ns (`dac_baseline[8]`), worst hold +0.238 ns (`adc_sample[20]`, fast) | front-end report of compact-5 |
| turn marker and injection flag, permit, readout, register port | 3.7, 3.3, 4.2 and 18 ns | met | signoff-18 |
| scan shift delays at 25 MHz | 16 ns each way | met, hold +0.094 ns | signoff-18 |
| static drop per rail | 2% | 0.16% (1.91 mV), fed where TopMetal2 straps every 300 um cross (112 points a net) | release-10 |
| die area | at most 2,829,000 um² | 2,828,664 um² (2,125.92 × 1,330.56 um) | signoff-18 |
| die aspect, long side south | 1.58 to 1.62 | 1.598 | signoff-18 |
| utilization | 65.2% planned at the floorplan | 65.1% at the floorplan, 75.3% routed (cells and macros over the core) | `flow/outline.tcl` in compact-5, signoff-18 |
| standard cells | as the base | the base's netlist | signoff-18 |
| queue overflows, permit latency, hits per slot | 0, 14 cycles, at least 4.0 | 0, 11 cycles, 4.0 | signoff-18 |
| DRC and LVS | clean, no waiver | DRC 0 markers, LVS clean | signoff-18 |
| power on the workload | 40 mW | 35.42 mW; 36.84 mW with the macro clock pins weighted by the workload's enable states | signoff-18, `make VARIANT=compact power_breakdown` |
| spare cells | reach 220 um, free leaf within 400 um | 75 islands; farthest standard cell 189.2 um from a spare flip-flop and 166.9 um from a spare gate; every island within 318.5 um of a free leaf load | own check on compact-5 |
| scan chains | every chain known after reset | 8 chains, each ending on a register with an asynchronous reset; scan flush in 1,532 shift cycles; four-state reset passes on the RTL and on the netlist | own check on compact-5 |
| decap cells | the base's density where the rows allow | 1.40 nF, 0.97 nF/mm² of rows (base 1.54); a decap cell on every free site would give 1.10 | `make VARIANT=compact decaps` on compact-5 |

### Electromigration

`make em` holds every supply element and every clock and signal net to the
kit's DC average current densities, derated to 15 years at 125 °C
(specification, *Electromigration*). The supply currents are the drop run's,
scaled to 1.32 V and to the workload's sustained window; each net carries
C·V·f each way with its sustained activity. The derating rests on the
project's assumptions, a current exponent of 2 and an activation energy of
0.9 eV, since the kit's documents give neither; RMS and peak currents are
listed and not judged, since they give no such limit. Margin is the derated
limit over the current, worst instance of each class. The run record
*Electromigration at end of life* gives every class with its instance.

| element class | route-17, drop run of signoff-17 | compact-5, drop run of release-10 |
|---|---|---|
| Metal1 rails | 2.47 (VSS, 0.0763 of 0.1883 mA) | 2.29 (VDD, 0.0823 of 0.1883 mA) |
| rail-crossing stacks, TopVia1 (2 cuts) | 26.33 (VSS, 0.0455 of 1.1983 mA) | 24.27 (VDD, 0.0494 of 1.1983 mA) |
| rail-crossing stacks, Via1 to Via4 (5 cuts each) | 18.81 (VSS, 0.0455 of 0.8559 mA) | 17.33 (VDD, 0.0494 of 0.8559 mA) |
| TopMetal1 stripes | 35.64 (VDD, 0.3962 of 14.1222 mA) | 37.50 (VDD, 0.3766 of 14.1222 mA) |
| stripe pieces at the feed points | 35.64 (VDD, 0.3962 of 14.1222 mA) | 37.50 (VDD, 0.3766 of 14.1222 mA) |
| macro grid, Metal5 stripes | 45.69 (VDD, 0.0375 of 1.7118 mA) | 49.72 (VDD, 0.0344 of 1.7118 mA) |
| macro grid, Via4 arrays | 150.25 (VDD, 0.0273 of 4.1083 mA) | 161.88 (VDD, 0.0254 of 4.1083 mA) |
| macro grid, TopVia1 arrays | 24.84 (VDD, 0.0482 of 1.1983 mA) | 22.80 (VDD, 0.0525 of 1.1983 mA) |
| macro supply pins (Metal4) | 48.91 (VDD VDD!, 0.0492 of 2.4051 mA) | 61.30 (VDD VDD!, 0.0392 of 2.4051 mA) |
| net wires, Metal2 | 17.05 (0.01004 of 0.17118 mA) | 15.04 (0.01138 of 0.17118 mA) |
| net wires, Metal3 | 12.19 (0.01404 of 0.17118 mA) | 15.04 (0.01138 of 0.17118 mA) |
| net wires, Metal4 | 8.07 (0.04242 of 0.34236 mA) | 8.10 (0.04227 of 0.34236 mA) |
| net wires, Metal5 | 8.07 (0.04242 of 0.34236 mA) | 8.10 (0.04227 of 0.34236 mA) |
| drivers' via stacks, Via1 | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |
| drivers' via stacks, Via2 | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |
| drivers' via stacks, Via3 | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |
| drivers' via stacks, Via4 | 27.66 (0.00619 of 0.17118 mA) | 19.46 (0.00880 of 0.17118 mA) |
| other vias, Via1 | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |
| other vias, Via2 | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |
| other vias, Via3 | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |
| other vias, Via4 | 12.19 (0.01404 of 0.17118 mA) | 16.55 (0.01034 of 0.17118 mA) |
| trunks' Via4 cuts | 4.04 (0.04242 of 0.17118 mA) | 4.05 (0.04227 of 0.17118 mA) |

### Frequency headroom

No speed grade is planned. On route-15 the SRAM read into the stage D
register has +0.341 ns at 8.333 ns, so the block's shortest period is about
7.99 ns with the present bank lanes; the DAC outputs come next (7.80 ns with
the front-end budgets at 65% of the period, 8.15 ns if they stay at 5.4 ns).
`make headroom` gives every path class, and the integration notes the table.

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
The compact derivative draws 35.42 mW on the same workload, 36.84 mW with the
macros' enable states (signoff-18 and its power breakdown), 1.27 mW less than
compact-2, since the rebuilt tree has 26 delay cells where compact-2 had 82
and its clock tree takes 8.14 mW, against 9.36 mW in compact-2 and 8.58 mW in the base.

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
make cts           # the clock tree, with its latency by group and the DAC and ADC slack at the tree stage
make em            # electromigration of the supply grid and of every net, on a sign-off run's drop run (in make checks)
make headroom      # worst setup slack and shortest period of each path class, hold at the fast corner
make pad_channels  # pad-channel cells and input driver delays of the final layout
make decaps        # decap, fill and free row area by region of the floorplan
make VARIANT=compact signoff   # the same for the compact derivative, in build/compact
make VARIANT=compact power_sources   # its feed points, written into signoff/power_sources_compact.toml
```

Every target takes `VARIANT=compact`, which adds `flow/compact.mk` to the
flow's settings, builds in `build/compact` and signs off with
`signoff/loss_processor_compact.toml`. The base's settings, stages and
results do not change with it.

`make` alone does what `make signoff` does. Each flow step reruns when the
content of its inputs changes. From an empty build folder at 8 threads, with
the derivative built beside it (route-17), the base took 42 minutes to its
GDS, the views, path, tree and decap reports 13, the sign-off command 31, the
power breakdown 2, the own checks with `make em` 16 and the view checks 10.
The derivative (compact-5) took 8 minutes from its sources to its clock tree
and 25 from its global route to its GDS, 15 for the views and reports and 34
for the sign-off command. Other runs shared the machine throughout.
`make signoff` runs outside CI.
The project needs these tools:

- the `signoff` command, which signs the block off
- OpenROAD-flow-scripts, with OpenROAD and OpenSTA
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout with its Python module, which OpenROAD's Python also loads for the
  layout picture
- Python 3.11 or later with PyYAML
- the IHP SG13G2 PDK, whose technology LEF gives the electromigration check
  its current densities

The sign-off command does not measure utilization, clock skew and insertion
delay over every sink, clock slew at every tree pin, the Metal4/Metal5 trunk
rule (its routing check holds nets with a non-default rule to the LEF's
spacing, not to the rule's), the end-of-life derate in force, scan flush and
four-state reset, the spare cells, the power with the macros' joint enable
states, nor current density against electromigration. The project's own
checks do (`make checks`), each with a failing case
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
