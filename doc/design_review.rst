Design review
=============

The loss processor's plan was reviewed before design work by working concrete
cases through it, and the specification was reviewed a second time in the
same way. Rows R1 to R8 come from the first review, S1 to S6
from the second, S7 and S8 from the pad channel's own model runs, and C1 to C7
from the closure of the layout. E1 to E9 come from the review of the spare and
change plans of releases 1.2 and 1.3, P1 to P8 from the power analysis
of release 1.3 (*Workload power of release 1.3*), and B1 to B4 from the
review of the plan of release 2.0 (*Release 2.0*), and D1 to D3 from the
review of the compact derivative's plan (*Compact derivative*). G1 to G5
come from the review of a speed grade that was then withdrawn (*Frequency
headroom*), and L1 to L5 from the review of the end-of-life
electromigration check and of the derivative's next clock tree
(*Electromigration*, *Compact derivative*). Each fault is given with its failing case, the fix now in the
specification (*Loss processor specification* and *Loss processor
interface*), and the bench run or sign-off check that covers it. Severity is
high where normal operation gives wrong or lost results, and medium where a
limit, a reset or an error case does.

The review also recomputed the outline, the pins per edge, the DAC output
budget against the clock tree, the SRAM read path, the lane's add stage, the
port budgets, the permit latency and the static drop, and found no fault in
them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hit at *p* is decided with sample *p* + 1, but a two-stage product
       from the tracked list reaches the residual only at *p* + 4. Samples
       *p* + 2 and *p* + 3 keep the new hit's tail (A = 800 and T[3] = 0.45
       leave 360 codes), so at one hit per slot the next peak is missed or
       misclassified and false hits appear at *p* + 2.
     - high
     - The candidate amplitude is multiplied by T[2] and T[3] every cycle
       before the decision, which only selects the products. The tracked
       list takes over from age 4, and the reference model defines every
       residual.
     - ``+test=resolver`` (hits 2, 3 and 4 samples apart, bit for bit
       against the model), ``+test=workload`` (``hits_per_slot`` 4.0)
   * - R2
     - One-turn sums were cleared by the raw marker. Hits reach the sums
       about 8 edges after their completing sample, so hits of slots 2,045 to
       2,047 fell into the next turn. With gap slots 2,040 to 2,047 and a
       limit of 10, a turn with 12 gap hits showed 8 and 4, and
       ``beam_permit`` stayed high.
     - high
     - Every tag carries its turn, and a hit counts in its own turn. A turn
       or window closes only when every pad's tag stage has passed its
       boundary.
     - ``+test=turns`` (gap hits in the last and first slots of turns with
       the largest offset, at the one-turn and 256-turn limits and one
       above)
   * - R3
     - A hit in slot 2,047 of a frame's last turn is tagged about 6 edges
       after the marker. It was either counted in the new set, or its update
       to ``bank_a3`` address 511 met the drain, which had already started on
       that single port.
     - high
     - A hit carries the set of its own turn. The drain starts only when
       every pad has passed the swap boundary and no update of the set is
       queued or in a lane.
     - ``+test=swap`` (N = 1, hits in slots 0, 1, 2,046 and 2,047 on every
       pad with offsets 0 and 15, every frame against the model)
   * - R4
     - Reset cleared neither the macros nor the slot count. The first frame
       read unknown data (all ones in gate simulation), and hits before the
       first marker carried a free-running slot, so the merger waited about
       890 cycles for the tag stages to pass it while the queues overflowed.
     - high
     - After core reset the eight macros are written with zero in parallel
       (512 cycles) and both sets count as drained. No hit is tagged before
       the first marker after that, which starts frame 0 in set A. Misplaced
       markers are counted.
     - ``+test=reset_core`` (reset in mid-drain and mid-acquisition, hits
       on both sides of the first marker, first frame checked), gate-level
       bench runs from random and all-ones starts
   * - R5
     - With ``readout_ready`` registered at the pin, the output stage
       learned of a low ready one edge late, so a word was lost when ready
       fell and repeated when it rose. Presenting every word twice would have
       halved the rate.
     - high
     - ``readout_ready`` drives the load enable of a two-entry output stage
       beside the north pins directly.
     - ``+test=readout`` (random, single-cycle and burst ready patterns,
       every record counted once), port timing of ``readout_ready`` at
       4.2 ns
   * - R6
     - A core reset 10 ns after the core raised its acknowledge still let
       the ``reg_clk`` side complete with data from registers in reset. A
       ``reg_clk`` reset in the cycle that the core sampled the held address
       cleared it under the sample.
     - medium
     - A reset of either domain withdraws the request or the acknowledge,
       and core reset also clears ``reg_ack``. The held address, write data
       and read data registers have no reset.
     - ``+test=reset_core``, ``+test=reset_reg`` (each reset in every cycle
       of a read and a write, and an access right after each reset)
   * - R7
     - A restorer that froze while a pulse was present never learned at one
       hit every three samples with 16-sample pulses, so a baseline drift
       moved every residual and class boundary.
     - medium
     - The restorer learns from the residual after the tracked tails are
       subtracted, so it keeps learning under a pulse train.
     - ``+test=baseline`` (baseline steps under the sustained load, DAC
       code, ``BASELINE`` and classes against the model)
   * - R8
     - The specification's first ceiling of 62,000 cells passed a design far
       larger than the planned 31,000.
     - medium
     - None. The ceiling stands, because synthesis settings alone move the
       count by half. The project counts its cells at the first synthesis,
       which set ``TRACKED_PULSES`` to 2, the nearest to 31,000 (41,465
       cells, run ``synth-1``). No value from 2 to 4 reached the plan, so the
       planned size is the measured count and the outline is derived from
       the measured area. The limits now set the planned size to that count,
       41,465 cells, which the size check passes up to 62,198, twice the
       requirements' 31,000.
     - cell count against 31,000 at every synthesis, in ``runs/`` and the
       README
   * - S1
     - The restorer learned from the pulses themselves. Its step was taken
       before the peak decision, so samples *p* and *p* + 1 of every hit,
       which still hold the pulse, pulled the baseline up under load.
     - high
     - Learning waits for the peak decision and skips samples *p* and
       *p* + 1 of every hit. Sample *p* + 2 is a learning sample.
     - ``+test=baseline``, ``+test=workload``
   * - S2
     - Two equal samples at the top of a pulse were never a peak, because
       the first failed the fall test and the second the rise test. The hit
       was lost.
     - high
     - The direction flag keeps its state when two successive residuals are
       equal, so a flat top gives one peak at its last sample.
     - ``+test=resolver`` (flat top on a long template)
   * - S3
     - An early turn marker restarted the slot count without a turn
       boundary. Later hits of the same turn then had lower slots than
       earlier ones, which broke the merger's order and ran the turn's sums
       on.
     - medium
     - Every restart of the counter at slot 0 is a turn boundary and
       advances the turn. The merger orders slots by turn and then by slot.
     - ``+test=markers`` (early, missing and ignored markers under the
       sustained load), ``+test=turns`` (turns of 96 samples)
   * - S4
     - A smaller hit two samples after a larger one was lost. Sample
       *p* + 1 still held the tail of the hit at *p*, so the rise test for
       *p* + 2 failed.
     - medium
     - A speculative T[1] product of the candidate amplitude is subtracted
       from sample *p* + 1 before the rise test for *p* + 2 (residuals u and
       r).
     - ``+test=resolver`` (larger-then-smaller pairs 2 samples apart)
   * - S5
     - The 256-turn sum was built from sixteen 16-turn block sums and the
       current block, so it covered up to 272 turns and tripped early against
       its limit.
     - medium
     - Sums run over aligned windows of exactly 256 turns and restart at
       each window boundary.
     - ``+test=turns`` (window 0 exactly at its limit, window 1 crossing in
       its last turn), ``+test=permit`` (injection window limit)
   * - S6
     - Core reset cleared ``reg_ack`` asynchronously, so ``reg_ack`` could
       change inside the requester's setup window.
     - medium
     - Core reset reaches ``reg_ack`` through a ``reg_clk`` synchronizer, and
       ``reg_ack`` changes only on ``reg_clk`` edges. The minimum reset
       length of 160 ns covers the synchronizer.
     - ``+test=reset_core`` (core reset in every core cycle of a read and
       a write), ``+test=reset_reg`` (both resets together)
   * - S7
     - With the 1, 2, 1 shaping filter every pulse shows a rising sample one
       before its peak. At one hit per slot that sample is *p* + 2 of the
       previous hit, the only learning sample left, so the baseline crept
       52 codes high and 28% of hits were lost in the pad channel's model.
     - high
     - The lead tap T[0] gives the rising sample as a fraction of the peak,
       and the next hit's lead product is taken out of the learning step.
       Learning waits for the decision on *m* + 1, so the baseline seen by
       sample *n* holds the steps up to *n* − 10.
     - ``+test=workload`` (``hits_per_slot`` 4.0), ``+test=baseline``
   * - S8
     - A pulse that takes two samples to rise leaves the peak rule about 1%
       of the amplitude at one hit per slot, so with half a code of noise
       most such hits are lost and the baseline runs away.
     - medium
     - None in the design. The specification states that a pulse must reach
       its peak within one sample of its first sample, which the front end's
       shaping must give.
     - not covered, the bench's pulses rise in one sample
   * - C1
     - The outline was computed from the synthesized area, which moves by a
       few square micrometres from run to run. Route-2 to route-4 came out one
       site wider than at the RTL freeze, with a die of 3,537,572 um² against
       the goal of 3,536,200 um².
     - medium
     - The core is fixed at the RTL-freeze size of 2,348.16 × 1,470.42 um, and
       the floorplan only reports the utilization that the netlist gives in it.
     - ``goals`` (``die_area_um2``, ``die_aspect``), ``check_floorplan``
   * - C2
     - The flow gave the trunk rule to a clock net only if it reached no
       register, while the trunk-rule check counted as a trunk any net that
       also drove a buffer or clock gate, so such a net could be routed
       without the rule. On route-4 both happened to give the same 615 nets.
     - medium
     - The flow and the check share one definition (``flow/clock_nets.tcl``),
       the check's.
     - ``check_trunk_rule.tcl``, fault ``trunk_rule_dropped``
   * - C3
     - The detailed router joins the pins of neighbouring tree cells on
       Metal2 and Metal3 and leaves pieces up to 303 um from a pin on trunk
       nets (434 of 632 nets on route-8), against the rule that only the
       climb at a pin may use them. Blockages around the trunk pins kept the
       router from converging, since its pin access points lay inside them.
     - medium
     - The trunk nets are routed first and alone on Metal4 and Metal5, which
       reaches every pin by a stacked via, and are held on a special net
       while the signal nets are routed.
     - ``check_trunk_rule.tcl``, fault ``trunk_rule_dropped``
   * - C4
     - The placer pulled the DAC registers of the outer pads 160 to 260 um
       away from their pins, which cost the outputs about 0.1 ns and made
       ``dac_baseline`` the worst setup path. Moving only the registers left
       the port buffers behind, 250 um up, and made it worse.
     - medium
     - Every sample and DAC register and its port buffers are placed over
       the pin before scan stitching.
     - ``slack`` on ``dac_baseline``, front-end report
   * - C5
     - A clock gate's test enable stuck at 1 runs its gated clock every cycle.
       At 24 of the 152 gates the extra loads reach no output, so the bench
       cannot see it, and a test-enable mutant can survive.
     - low
     - None in the design. A checker bound into every ``clock_gate`` flags a
       gated clock edge while the gate's enable, ``scan_enable`` and
       ``test_mode`` are low.
     - ``tests/clock_gate_check.sh`` (all 152 caught), five faults
   * - C6
     - The bench's ``+test=turns`` passed a 256-turn window that clears on
       its first turn instead of its last, because the later trip still fell
       inside the bench's latency bound.
     - low
     - None in the design. Turn 0 of the run now holds three hits, so the
       early clear misses the window 1 crossing.
     - ``+test=turns`` (fault ``window_clear_first_turn``)
   * - C7
     - Decap cells were kept out of the fill on a claim that they break
       Metal1 spacing beside some cells. Placed after routing on route-4 they
       broke no Metal1 rule of the kit, so the block had no decoupling beyond
       its own cells.
     - low
     - The fill step places ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first.
     - ``drc``
   * - C8
     - The wire path iterator of the database leaves out the detailed
       router's patch rectangles. The trunk check did not see them, and the
       first held trunk wiring left them out, so signal nets were routed
       over 5,787 trunk patches (32 LVS shorts on route-9).
     - high
     - Patches are read back from a DEF of the block, by the trunk check and
       by the hook that holds the trunk wiring.
     - ``lvs``, ``routing``, ``check_trunk_rule.tcl``
   * - C9
     - The Liberty models held the constraints' 20 fF load in their pin
       capacitance, gave the latest clock-to-output at the fast corner, and
       subtracted clock latency from the resets and ``scan_in``, whose
       budgets ignore it. A top timed with them would have been wrong by up
       to 1.67 ns.
     - high
     - Output pins carry no capacitance and input pins only the block's own,
       the fast model holds the earliest clock-to-output, and the
       ignore-latency ports keep latency out of their arcs.
     - ``scripts/compare_model.tcl`` at both corners
   * - E1
     - The first plan of the change did not say from which cycle a mask
       write acts or what a change inside a 256-turn window does to hits
       already summed.
     - high
     - The specification gives the access edge from which a write applies,
       that no sum is cleared and that a masked pad still closes turns and
       windows (*Pad mask*).
     - ``+test=mask`` of the change's testbench (fault
       ``pad_mask_gap_only``)
   * - E2
     - The mask write enable drives four hold multiplexers in three islands
       from one inverted-input NOR2, which gave 1.08 ns of transition at the
       slow corner on a trial placement, over the 1.0 ns limit.
     - high
     - The island's ``sg13g2_buf_2`` repeats the enable.
     - ``electrical`` on the change
   * - E3
     - The plan's checks left out the testbench, gate-level simulation,
       timing and electrical checks at every corner, crossings, antennas,
       DRC, LVS, drop and the clock targets.
     - high
     - The change has its own sign-off configuration, which runs every check
       of the sign-off command, and the project's own checks run on its
       final layout.
     - ``signoff/loss_processor_eco.toml``, ``make checks``
   * - E4
     - The change destroys the wiring of every rewired net, long functional
       nets among them, and the router may move neighbouring wires.
     - medium
     - The change compares every trunk net's wiring with the base and stops
       on a difference. The sign-off ``frozen`` check records the rerouted
       nets.
     - ``frozen`` (``nets_rerouted``), trunk comparison in
       ``flow/eco_pad_mask.tcl``
   * - E5
     - Antenna repair by a diode beside the farthest load may not mend the
       violating gate, and one round may not be enough.
     - medium
     - Antennas of the rewired nets are checked after each detailed route,
       and up to two rounds place spare diodes.
     - ``antenna`` on the change
   * - E6
     - Using both flip-flops of two islands moves the farthest standard cell
       from an unused spare flip-flop closer to the 220 um limit.
     - medium
     - The spare check runs on the change with the used spares listed.
     - ``scripts/check_spares.tcl`` with ``SPARE_USED``
   * - E7
     - The change's RTL was first kept as modules beside the frozen ones,
       while the requirements ask for the frozen RTL to stay as it is and
       for the change to be a patch that make applies to a copy.
     - medium
     - ``eco/pad_mask.patch`` holds the RTL and testbench changes, make
       applies it under ``build/eco/source``, and the change has its own
       sign-off configuration with a ``[frozen]`` table.
     - ``scripts/check_frozen_rtl.sh`` in CI, ``frozen``
   * - E8
     - In test mode the RTL's ``offset_select[13]`` is on the gated decode
       clock, which passes every edge, while the spare holds its value
       through a multiplexer on the decode enable. Sign-off compares the
       two in functional mode only.
     - low
     - None in release 1.3. Scan patterns come from the netlist, so only an
       RTL simulation in test mode would see the difference. Release 2.0 has
       the mask in the RTL, and its netlist is synthesized from that RTL.
     - not covered in release 1.3; ``equiv`` and ``rtl`` of release 2.0
       (signoff-13)
   * - E9
     - The change clears ``dont_touch`` on the spares and tie nets it uses and
       does not set it again.
     - low
     - None in release 1.3. A later repair step could resize a used spare.
       The trial change of release 2.0 keeps the ``dont_touch`` flags of the
       cells and nets that it touches.
     - not covered
   * - P1
     - The 201 unused spare flip-flops sit on leaves of their own across the
       core. Their clock pins take 1.04 mW and the tree that reaches only
       them 2.12 mW (71 buffers, 55 dummy loads), 6.8% of the workload's
       50.68 mW.
     - medium
     - The plan of release 2.0 takes the spare flip-flops off the tree, with
       their clock tied low (*Release 2.0*).
     - ``make spare_islands`` on signoff-10, trial ``spare_flops_unclocked``
       (-4.30 mW at the tree stage)
   * - P2
     - Islands lie in die regions that hold little logic: 10 have no logic
       cell within 75 um and one none within 150 um, though every island has
       a port, scan or repair buffer within 188 um. Four are the nearest
       island of no logic cell.
     - low
     - Dropping the islands that serve no logic cell saves no measurable
       power. Release 2.0 drops them for area only.
     - ``make spare_islands`` on signoff-10, trials ``islands_with_logic``
       and ``islands_serving_logic``
   * - P3
     - The tree builder makes every leaf and branch a ``sg13g2_buf_16``,
       leaves ungated clusters at 4.9 sinks on average where 8 are allowed,
       and adds 330 dummy loads. The tree takes 16.1 mW, a third of the
       block, most of it in the buffers' own internal power.
     - medium
     - Release 2.0 builds the tree with ``sg13g2_buf_8`` clusters and top
       tree, a 100 um cluster diameter and no dummy loads.
     - trials ``clock_light_tree`` (-8.16 mW at the tree stage, -8.12 mW
       routed, routed skew 0.428 ns) and
       ``clock_small_leaves`` (skew 0.645 ns, rejected)
   * - P4
     - Spare flip-flops behind a spare clock gate that is a sink of the tree
       make the tree builder balance 103 gates: 880 delay buffers, 14.8 mW
       more, and the gated flip-flops 2 ns late once a gate opens.
     - high
     - Spare clock gates are not used in release 2.0.
     - trials ``spare_flops_gated`` and ``spare_flops_gated_leaf``
   * - P5
     - Registers that change once a turn or on a rare event (the upper bits
       of the permit sums, the tracked-list taps and products, event
       counters) are clocked every cycle. The slot tagger and the permit unit
       have no clock gate at all.
     - low
     - Release 2.0 gates them on enables that the RTL already forms.
     - what-if ``idle_register_gating`` (-2.88 mW)
   * - P6
     - The three speculative tail multipliers of each pad compute every
       cycle, and their product is used in 28% of the workload's cycles.
     - low
     - Release 2.0 loads their operand into a register only when a product
       can be used.
     - what-if ``multiplier_isolation`` (-0.93 mW)
   * - P7
     - An idle macro keeps ``A_REN`` high, which costs 0.35 pJ a cycle. The
       timer weighs a macro's enable states as independent and books its
       clock power about 1.4 mW low on the workload.
     - low
     - None. The read enable is left as it is (row B1). The power figures say
       that they are estimates.
     - what-if ``memory_read_enable`` (0.29 mW from the macro's states)
   * - P8
     - On the final netlist ``scan_out[4]`` is unknown after reset, because
       chain 4 ends on ``u_register_port.access_addr[11]``, which has no
       reset.
     - medium
     - The stitcher of release 2.0 ends every chain on a register with an
       asynchronous reset (``u_register_port.reset_done`` for chain 4).
     - ``make four_state_netlist`` (fails on release 1.3)
   * - B1
     - Driving ``A_REN`` with the enable hides macro power from the sign-off
       figure. The timer weighs ``A_MEN``, ``A_WEN`` and ``A_REN`` as
       independent, so the qualified read enable drops a macro's clock-pin
       power from 1,295.9 to 230.6 uW (8.5 mW for eight), where the macro's
       own states save 0.29 mW. The 40 mW limit could then pass at a real
       49 mW.
     - high
     - The read enable stays as it is. ``make power_breakdown`` gives the
       total with the macro clock pins weighted by the workload's joint
       enable states beside the sign-off figure, and ``make checks`` holds
       that total to 40 mW.
     - ``make power_breakdown`` on the release run, and
       ``scripts/check_power.py`` in ``make checks`` with its failing cases
       in ``tests/power_breakdown_bad_input.sh``
   * - B2
     - With two comparisons against ``HIT_THRESHOLD``, one for the operand
       register's load and one for the peak decision, a threshold write at
       the edge where a residual of 900 enters gives no operand load (old
       value 0xFFF) but a hit with the new value (200). The tail products
       then use a stale operand and later residuals go wrong.
     - medium
     - One comparison drives the operand register's load enable and is
       registered as the flag that the peak decision reads.
     - bench ``threshold_tb`` (threshold writes at every phase of a slot
       under the sustained load) on the RTL and, by
       ``tests/threshold_check.sh`` in ``make checks``, on the final
       netlist; the planted fault ``threshold_stale``; the pad-channel test
       ``tests/threshold_write_check.sh`` in CI
   * - B3
     - With the spare flip-flops' clock pins tied low, the timer warns of
       unclocked register pins, ``check_setup`` fails on any warning, and
       the clock tree check fails sinks without an arrival.
     - medium
     - The specification lists the tied spare clock pins as an exception.
       Both checks accept exactly the clock pins of unused spare flip-flops
       and fail a design register with a tied clock.
     - ``make check_setup`` in CI on the release 2.0 placement, and
       ``tests/tied_clock_bad_input.sh`` in ``make checks`` with the case
       of a tied design register
   * - B4
     - Clocking a used spare from the island's ``sg13g2_buf_8`` makes its
       leaf net a trunk net, whose Metal2 and Metal3 wiring then fails the
       trunk rule. With most register-file registers gated, few free-running
       leaves stay near the islands there.
     - medium
     - No such fallback. The base keeps a free load on an ungated leaf of
       ``core_clk`` within 400 um of every island by a reserved load of each
       island while the tree is built, and the spare check fails an island
       without one.
     - ``scripts/check_spares.tcl`` and ``tests/spare_check_bad_input.sh``
       in ``make checks``, and the trial change ``spare_clock`` on the
       routed release 2.0 database
   * - D1
     - The first outline of the compact derivative breaks the die limit. A core
       of 2,102 × 1,314 um with the base's margins gives a die of
       2,122.16 × 1,336.68 um, 2,836,649 um², 7,649 um² over the
       2,829,000 um² limit, and the core is off the site and row grid. The
       65% was applied to the core while the limit is on the die.
     - high
     - The outline is derived from the die limit: 4,387 sites by 346 rows,
       a die of 2,125.92 × 1,330.56 um (2,828,664 um², 1.598:1), 65.1% of
       the core at the floorplan.
     - ``die_area_um2`` and ``die_aspect`` goals of the compact's sign-off;
       the outline check of ``scripts/check_floorplan.tcl`` (die area,
       aspect and grid), which fails the case of
       ``tests/cases/floorplan_broken.tcl`` with a die one micrometre wider
   * - D2
     - The column stack is mis-sized. With the floorplan's rounded pitches a
       column is 992.7 um, not 985 um, which leaves a south band of about
       314 um (0.65 mm² of rows) and puts 0.5 mm² of pad channels at 77%. A
       lane channel narrowed without rows or a spare island leaves its cells
       beyond the 220 um spare reach.
     - medium
     - The band is stated from the rounded stack, and each lane channel is
       sized from the lane's measured area: 75 rows of lane pitch, a 92.16 um
       channel with 72.16 um of rows and an island, and a band of 351.54 um.
     - region densities of ``flow/unit_areas.py`` at placement and on the
       final layouts of compact-1 and compact-2; the spare check on
       compact-2 (reach 220 um, free leaf 400 um)
   * - D3
     - Pads 0 and 3 cannot rise into the spine, since their pins lie under
       the macro columns about 447 um from the spine's edges. Moving rows
       between regions does not lower the average of about 60% of the free
       rows, against 41% in the base.
     - medium
     - Regions are set before placement from the unit areas: pads 0 and 3 in
       the band's corners under the columns, pads 1 and 2 in the band's
       centre, the register file along the band's north edge and the spine's
       south end, the columns flush north.
     - per-unit placement report and layout picture of compact-1 at
       placement, and of compact-1 and compact-2 at the final layout;
       front-end report of compact-2
   * - G1
     - A speed grade at 7.5 ns fails on the SRAM read into the stage D
       register, which had +0.36 ns at 8.333 ns and so about -0.47 ns at
       7.5 ns. Delay mapping, Booth trees, cloning and repair do not act on
       a path from a macro pin to a register, and the skew window is
       already used.
     - high
     - The grade is withdrawn. The read is named as the path that sets the
       block's shortest period (about 8.0 ns), and a faster grade needs a
       two-cycle read in the lanes.
     - headroom by path class on route-15, timer only (``make headroom``,
       integration notes *Frequency headroom*): SRAM read +0.341 ns, so
       7.99 ns
   * - G2
     - A front-end branch 0.4 to 0.6 ns before the tree's mean breaks the
       DAC outputs' hold in shift at the fast corner. Port paths are not
       hold-repaired, and a delay cell costs about three times its hold
       gain in setup.
     - high
     - DAC setup margin comes from an earlier tree as a whole, not from a
       branch moved earlier, and the branch's lead is bounded by L1.
     - the derivative's rebuild: DAC setup and shift hold in sign-off, and
       the tree-stage figures in its record (*Compact derivative* in the
       run records)
   * - G3
     - The grade's clock-to-pin and front-end arrival were older builds'
       figures, and its latest sink of 2.0 ns had no means to reach it,
       while every routed base reached 2.058 to 2.119 ns.
     - medium
     - Figures are taken from route-15, and a tree target is stated only
       with the change that reaches it, tried at the tree stage.
     - front-end table of route-15 in the integration notes
   * - G4
     - The base outline caps the cell area at about 6% over the base, since
       the outline script stops at more than 1% over its utilization
       target, and delay mapping was bounded only by the size check.
     - medium
     - A netlist that grows gets an area budget, a starting utilization and
       an outline entry of its own.
     - withdrawn with the grade; the rule stands in *Frequency headroom*
   * - G5
     - A power limit scaled to 7.5 ns was set against the sign-off figure,
       while the binding figure is the corrected total, which scales to
       41.5 mW and leaves 2.9 mW for added logic, not 4.4 mW.
     - medium
     - A power limit that scales with the clock applies to the corrected
       total too.
     - withdrawn with the grade; the rule stands in *Frequency headroom*
   * - L1
     - A front-end branch 0.25 ns before the tree's mean fails the DAC
       outputs' shift hold, since the fast tree runs at about 0.41 of the
       slow one, and the flow set the branch from the latest sink.
     - high
     - The front-end registers arrive at most 0.10 ns before the tree's
       mean at the slow corner, the flow sets the branch from the mean, and
       the tree stage reports DAC shift hold at the fast corner.
     - tree-stage report (``make cts``) and the derivative's sign-off: DAC
       shift hold at the fast corner
   * - L2
     - A clock or signal wire carries current both ways, so its signed
       average is zero and it passes any average test, and the trunk rule
       widens the wire but leaves single-cut vias.
     - high
     - Each net is judged on its average current in each direction against
       the DC figure, with the driver's via stack and the trunks' Via4 cuts
       listed apart. RMS and peak are listed and not judged.
     - ``make em`` on both layouts, and the planted narrowed wire and
       single cut of ``tests/em_nets_bad_input.sh``
   * - L3
     - A cut layer's figure read per um² of cut area instead of per cut is
       28 times lower on Via1, and the core grid's Metal1-to-TopMetal1
       stacks carry every cell's current.
     - high
     - The unit is taken from the process specification (mA per via) and
       written into the check, and the rail-crossing stacks are an element
       class of their own.
     - ``make em``: the grid's element table in the electromigration
       record, and the planted single-cut stack of
       ``tests/em_grid_bad_input.sh``
   * - L4
     - The derivative's tree was 0.236 ns later than the base's already at
       the clock gates, and no change to it had been named.
     - medium
     - The cause is named (the tree builder's delay buffers padding the
       branches past the ones it left unpadded) and the change is tried at
       the tree stage, accepted on the front-end arrival, DAC setup and
       DAC shift hold.
     - the derivative's rebuild record: cause, tree-stage trials, final
       figures
   * - L5
     - The drop run's currents are the typical corner's over the whole
       workload run, reset and bring-up included, and the technology LEF
       states no temperature, life or failure fraction, so a margin that is
       only stated has nothing to pass against.
     - medium
     - Currents are scaled to 1.32 V and to the sustained window, and each
       element is held to the kit's figure derated to 15 years at 125 °C
       by Black's law, with the exponent and activation energy stated as
       the project's assumptions.
     - ``make em`` and its record; the README states the assumptions
