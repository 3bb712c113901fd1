Kimberlite-MLM design review
============================

The plan was reviewed against the statement of work by reviewers who had no
part in it. They worked concrete cases through it and reported only faults
that they could show with a failing case. R1 to R14 come from the review of
the first plan, covering ordinary operation, limits and mode changes, and
budgets. R15 to R18 come from the second review, of the later changes to the
architecture, and R22 to R26 from a third review, of the changed clock plan.
R27 and R28 come from a second review of the plan itself (its cases 5 and
6), R29 to R33 from a review of the clock plan as changed again, with
the tree built from the clock pin, R34 to R41 from a review of the
clock plan once the tree's routing and rebalancing after the tree stage had
changed, R42 to R47 from a review of the insertion trim in the last
repair pass, made on its development layout, and R48 to R55 from a review
of the plan for release 1.2's clock power (design specification, Clock tree
and scan and Idle power), made before its first structure was routed. Every fix below is in the design
specification or the interface specification, and no requirement was eased.

The testbench runs named below are workload, idle, resets, deframer,
tracker, window (dense windows at every ring position, sweep visits and
marks), injector (rules, hold queue and verdict queue) and registers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A fragment that slides its window and is dropped by a rule needs four counter updates (fragments, bytes, losses, drops). With four counters per SRAM two fall in one SRAM, and back-to-back closes leave no spare cycle, so a count is lost.
     - S0 holds fragments by class, S1 bytes by class, S2 losses, timeouts, FCS and format errors. Each tracker slot touches one row per SRAM in one stage. Drops are counted per rule in the injector.
     - workload run: 256 back-to-back closes of one bundle, every fragment beyond the window and dropped, all counters checked against the model
   * - R2
     - serious
     - The MP header does not show its sequence format. After protocol 0x3D the bytes C0 A5 21 45 read as short 0x0A5 or long 0xA52145, and short-format wrap (expected 0xFFE, fragment 0x001) is classed late in 24-bit arithmetic.
     - A short-format bit per channel in the channel table, carried in the descriptor. The tracker takes the offset modulo 4096 for it.
     - deframer run: both formats on one channel after remapping; tracker run: short-format wrap from 0xFFE to 0x001
   * - R3
     - serious
     - A sweep step in every empty cycle visits each bundle every 64 to 77 cycles and ages a hole in under 2 us, while a member channel gets one byte in 256 cycles. A 100-byte fragment overtaken by a 40-byte one is timed out, then classed late.
     - The sweep visits one bundle every N cycles (a register). A hole ages out after two visits, 64N to 128N cycles for N of 259 or more; below that, dropped visits can delay timeouts further (interface specification, The sweep).
     - tracker run: cross-link reordering at the default N with no timeout, and a real hole aging out at the stated time; rules model
   * - R4
     - serious
     - One LFSR value compared with every rule's rate makes a lower rule fire only where a higher one fires (10% drop and 5% delay on one channel give no delays), and draws shifted by one bit make drops come in pairs.
     - Each rule draws its own 16 bits of a wide LFSR, which advances by a whole draw per rule for every fragment. The seed is a register.
     - injector run: two overlapping random rules, measured rates within statistical bounds, every verdict predicted by the model
   * - R5
     - serious
     - A delayed fragment gets either no verdict within 8 cycles or two transfers. With closes every cycle, ``vd_ready`` low for 10 cycles overflows an output register and an 8-entry queue.
     - Every closed frame gets one verdict within 8 cycles, hold included, and a held fragment later gets a release naming its slot. A 16-entry verdict queue, a stated ``vd_ready`` bound, and a sticky overflow count with ``irq`` beyond it.
     - injector run: 16 low cycles of ``vd_ready`` during 256 back-to-back closes lose nothing, 17 lose one with the count and ``irq``, delay and release
   * - R6
     - serious
     - Idle flags on every channel keep about 780 registers clocking (about 4.5 mW) against about 13 mW at full load, over 30%.
     - Flags outside a frame are dropped at the input stage, the sweep is paced, and each unit's clock branch has a gate near the root.
     - idle run, and the idle-power script on the final netlist with extracted parasitics: ratio at most 15%
   * - R7
     - serious
     - The 0.6 ns of loop slack kept for the change order is less than one derated mux2 at the slow corner (0.62 to 0.83 ns), so the changed revision would miss 12.0 ns.
     - The loop ends in a keep mux whose select is decoded early, and the change order adds one term to that select. The routed base keeps 1.5 ns on the select and 0.6 ns on the loop.
     - routed base timing report of the keep select and the loop; the change order's sign-off. The base of record (repair layout of dcd9a84) keeps only +0.07 ns on the loop (``update_window[87]``) and +0.26 ns on the path that the change taps; the change order's layout passes sign-off with +0.06 and +0.21 ns there once its gate stands beside the tapped net (runs record Change order layout). The loop's 0.6 ns is now a setup target of the tree stage's, the closure's and the repair stage's timing repair. On release 1.0's layout (placement target density 0.40, rebuilt from a clean checkout by the release run of dfe1783) the repair stage's own report reads the loop at +0.701 ns with sign-off's extraction at the slow corner, and the change order's layout passes sign-off at +0.236 ns worst setup. The trimmed layout of record (flow of 6377b89, development build) keeps the loop at +0.701 ns in the last pass's report, and its change order passes sign-off at +0.243 ns worst setup (runs record Release runs, section Placement density; runs record Change order layout).
   * - R8
     - serious
     - ``irq`` registered on the core clock but budgeted on ``aclk`` is launched at 12 ns and captured at 24 ns with 12 ns outside, about -1.5 ns.
     - ``irq`` is registered on ``aclk``, fed from the core over a synchronous path.
     - sign-off timing of ``irq`` in func
   * - R9
     - serious
     - ``scan_in`` and ``scan_out`` have no delays, so the stitched chains leave unconstrained ports in both modes.
     - The scan ports get 16 ns each way on the shift clocks, and ``scan_en`` and ``test_mode`` are held by case analysis.
     - CI flow through placement and the early sign-off run on the scan-stitched database
   * - R10
     - serious
     - After initialization every bundle expects 0, so a long-format sender at 0x0A1F30 counts about 663,000 losses, and with the change order's bit set its window never moves.
     - A synchronized flag per bundle in T0. An unsynchronized bundle takes its first fragment's number plus one as expected, classes it in-order and counts no loss. Software can restart a bundle.
     - tracker run: first fragment after reset in both formats and a restart; the change order's bench with its bit set; rules model
   * - R11
     - serious
     - An AXI reset during a pending read lets the core's old answer pair with the next request, so that read returns the wrong counter and the cleared value is lost.
     - A four-phase handshake of request and answer levels. The slave raises a request only while the answer is low.
     - resets run: ``aresetn`` pulsed in each cycle of a pending read and write, then an access in the first cycle after the reset
   * - R12
     - serious
     - Asynchronous assertion of one domain's reset clears request, address and data flops at a time unrelated to the other clock, so the core can take a half-cleared write.
     - Each reset is asserted and released through its own synchronizer, so every reset-launched transition starts at a clock edge and is timed.
     - resets run: each reset asserted in each cycle of a transfer between the clocks, from a random start state, with no stray write
   * - R13
     - minor
     - Port 1's address pins sit on three sides of the macro, and the 512x32's ``clk0`` on the left, so the first plan's pin sides were wrong.
     - Pin sides come from the LEF, every macro has a channel on all four sides, and the tracker SRAMs' two upper address bits are tied.
     - CI floorplan check, which reads the pin sides from the LEF
   * - R14
     - minor
     - A tree can meet 0.6 ns of skew while the input registers near the clock pin sit 0.55 ns off the mean, failing the sign-off port skew bound of 0.5 ns with macros.
     - Registers on port paths stay within 0.4 ns of their clock's mean arrival at every corner.
     - clock script's report of the port-register spread per clock and corner; sign-off port skew
   * - R15
     - serious
     - After an AXI reset, the core's answer to an old request can complete a new one: the slave leaves reset and raises a request while the old answer is still high.
     - A core ``busy`` level, high from taking a request until its answer has fallen. The slave raises a request only while ``busy`` and ``answer`` are low, and ``aresetn`` has a minimum of 4 ``aclk`` cycles.
     - resets run: an AXI reset while the core is held up by a counter read during back-to-back closes, then a new read right after the reset, whose answer must belong to it
   * - R16
     - serious
     - Neighbouring rules reused the same random numbers one descriptor apart. With the LFSR advanced 16 bits per fragment, rule r+1 drew for each fragment what rule r had drawn for the one before.
     - The 521-bit LFSR with the trinomial x^521 + x^32 + 1 advances by 16 x ``RULES`` bits per fragment, and each rule draws 16 of the bits that entered in that advance.
     - injector run: no correlation between rule 0 and rule 1 at a lag of one fragment, and every draw predicted bit for bit by the model
   * - R17
     - serious
     - Verdicts were lost although the buffer manager kept ``vd_ready`` low for at most 16 consecutive cycles. Two such runs with a short gap during back-to-back closes fill the queue beyond 16.
     - The bound counts every cycle with ``vd_ready`` low since ``vd_valid`` was last low.
     - injector run: two runs of closes with a short gap whose low cycles add up past 16, and the same up to exactly 16
   * - R18
     - serious
     - The sweep removed one hole at a time, so a bundle with many holes (every second fragment missing) kept its holes far beyond 128N cycles.
     - The sweep mark: every hole below the mark recorded at the previous visit times out at once.
     - tracker run: a two-link bundle with every second fragment missing, all holes timed out together by the second visit; window run: 80 visits judged one by one; rules model

Later findings are kept the same way. R19 to R21 were found by tests and
models after the reviews:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R19
     - serious
     - The LFSR seed was copied with a period of 32 bits, exactly the distance between the trinomial's taps, so the first 489 new bits were zero for any seed and a 10% random rule fired on 65% of the first fragments.
     - The seed is scrambled with a fixed pattern as it is loaded (interface specification, LFSR).
     - injector run: random rates from the first fragments after the seed is written
   * - R20
     - minor
     - A hole that appears between two visits is still missing at the next visit but has not yet been seen by one, so the stated rule (missing at one visit and at the next) timed it out one visit early in the text, though not in the design.
     - The interface specification states the rule as the design and the rules model have it (timed out at the next visit after it became a hole).
     - tracker run: E = 7, a visit, fragment 8, then visits (E still 7 after the second, 9 after the third); window run; rules model
   * - R21
     - minor
     - An FCS error on an unmapped channel reached the tracker with bundle 0, so it was counted on bundle 0.
     - The descriptor carries the channel's mapped bit, and the tracker counts errored frames only on mapped channels.
     - deframer run: errored frames on unmapped channels, counters of bundle 0 checked
   * - R22
     - serious
     - The clock plan states no per-stage budget. With the RTL's drive-1 gates as leaves and three distribution levels under the channel table's unit gate, a hand estimate reaches 3.6 to 3.9 ns of insertion at the slow corner against 3.5 ns.
     - Leaf and unit gates are sdlclkp_4, each leaf drives its sinks through a clkbuf_16, and the distribution keeps one long wire per buffer. The insertion target is still missed on the routed layout.
     - own clock-tree check on the routed layout (runs record Own sign-off checks): 4.40 ns at the slow corner on the 8cfb739 base, listed as open
   * - R23
     - serious
     - The idle estimate leaves out the always-running branch to the SRAM clock pins and the free registers, about 1 mW by hand, which could take idle over 15% of full load.
     - No change to the plan. The ratio is measured on the routed layout with the tree's power in both runs.
     - own idle-power check: 14.1% on the 8cfb739 base (4.66 against 33.14 mW)
   * - R24
     - minor
     - A registered copy of the term "some enabled channel hunts or is in a frame" would miss a data byte followed by a flag on the same channel in the next cycle, and close an empty frame at the next flag.
     - The term is taken from the current frame-state registers, which the design specification now says.
     - deframer and workload runs (one-byte frames and back-to-back bytes on one channel)
   * - R25
     - minor
     - One enabled channel that never sees a flag (a failed link sending all ones) keeps the lookup-free enables high, so every flag on every channel opens the channel table and the deframer pipeline, about 2 mW.
     - Outside the idle definition (flags on every channel), so no target breaks. The integration notes state the condition.
     - not covered by a run
   * - R26
     - minor
     - The change order's flop joins CONTROL's single-sink leaf and adds about 14 fF, which moves that leaf about 0.15 ns at the slow corner and can break hold on CONTROL[0] once the base is repaired to small margins.
     - The change order's ECO repairs hold on its own patch; it stays within its 150-cell budget.
     - to be covered by the change order's sign-off run
   * - R27
     - minor
     - Releases keep the order of the holds in one queue for every rule, channel and bundle, so a short delay held behind a long one waits for it. A delay of 1,302 ticks (1.0 ms) held just after one of 6,510 ticks (5.0 ms) leaves about 5.0 ms after its hold. A delay that finds all 512 slots held had no test.
     - No change to the design. Release by due time alone would need the queue to find the earliest due entry among 512, where it now reads one pointer ahead. The interface specification states the consequence with this example, and the integration notes list it as a known limit. A delay that finds the queue full passes with rule_hit set and is counted in ``HOLD_OVERFLOW``, as specified.
     - injector run: a delay of 1 tick held just after one of 10 ticks is released in the cycle after it (616 and 602 cycles after their flags), and in the other order after its own tick (48 cycles); 514 delays of 200 ticks hold 512, pass the last two with the rule's hit and count them, then release exactly the 512 held
   * - R28
     - minor
     - A repeat of a fragment already received in order is classed late, not duplicate. Fragment E moves E by one, and the same fragment again in the next cycle (d = -1) is late, as is a repeat of E - 10, so a link that repeats its frames shows up in the late counters.
     - None in this revision, a known limit. The interface specification classes every number below E as late, and the RTL does so. The tracker keeps no record of the numbers below E, and telling a repeat from a late fragment would need one, read and updated inside the one-cycle window loop. That loop is not changed in this revision. The integration notes list the limit.
     - tracker run: repeats of E - 1 spaced and 1 to 5 cycles after the fragment that moved E, of E - 1 and E - 2 after E moved by two across the wrap, and of E - 10, in both formats; all 20 late in the model, the counters and the window
   * - R29
     - serious
     - Worked from Liberty at the loads that the plan states, the stage budget is short at the slow corner. The four fixed-load stages come to 0.31 ns over their rows (pin to unit gate 0.33 against 0.25 ns, unit gate 0.69 against 0.55 ns, level 0 0.40 against 0.35 ns, leaf gate 0.49 against 0.45 ns). The hold queue and verdict queue sit 2,250 to 2,600 um from the clock pin, beyond the 2,000 um budgeted for a top wire, so their latest sinks reach 3.33 to 3.41 ns at the tree stage with 0.15 fF/um of wire, and 3.63 to 3.71 ns with the 0.3 ns kept for routing. The group size above level 0 is not stated, so the number of levels, each about 0.5 ns, is open. These are hand estimates.
     - The budget and the leaf rule are set from the measured tree.
     - tree stage and global route of this revision's flow (runs record Clock tree, section Second structure): 3.515 ns latest on the estimate and 3.732 ns at global route, so the finding stands; the measured stages replace the budget's estimates there. Open.
   * - R30
     - serious
     - The plan holds clock-pin slew within 150 ps at the typical corner, but an sdlclkp_4 reaches 150 ps at about 47 fF, and 8 reset scan flops on 180 um of wire are 46 to 56 fF (0.149 to 0.174 ns). The unit gates' CLK pins see 0.172 ns from the SDC's buf_4 on 60 fF, and the node buffers at the end of a 2,000 to 2,600 um top wire see 0.38 to 0.48 ns. Under a clock-path slew limit in the SDC, every pin of the tree would have to meet it at the slow corner, where the leaves alone reach about 0.25 ns.
     - The budget and the leaf rule are set from the measured tree. Note that the SDC sets no clock-path transition limit, and that the sign-off clock-pin slew check reads the sinks, which are the register and SRAM clock pins at the typical corner, not the CLK pins of the clock gates themselves. Its report on an earlier layout lists 0 of 13,428 such pins over.
     - tree stage estimate of this revision's flow at the typical corner: worst sink 140 ps with 8 sinks in 45 um, against 180 ps (240 pins over) with 10 in 70 um (runs record Clock tree); sign-off's clock-pin slew check on a routed layout of this tree has not run yet.
   * - R31
     - serious
     - The enable table opens the deframer pipeline and tracker branch gates for no term of the initialization pass. If these gates also clocked the SRAMs and their write ports, D0, D1 and T0 to T2 would keep their power-up contents. A bundle that reads as synchronized with expected 0x3A9F12 would class its first fragment 0x000010 late, or slide and count millions of losses, and the first frame on each channel would start from a random CRC and fail its FCS.
     - No change, because the premise does not hold. The clock pins of D0, D1 and T0 to T2 are on the ungated clock, under the stand-in buffer of the free branch, not below either unit gate. During the pass their write ports are driven by the register file's initialization counter (``init_active`` and ``init_row``), and both its leaf gate and the register file's unit gate open for the pass. ``init_active`` is the write enable and also selects the idle value as data, and ``init_row`` gives the row. In normal operation the write comes from the last stage of each pipeline, whose valid register is cleared by reset (its gate opens for reset) and stays clear behind the closed gate during the pass. D0 and D1 would be safe even without the pass, because every channel leaves reset in hunt and its first flag is accepted as a clear that writes the idle context before any byte of a frame reads it.
     - resets run from random register and SRAM contents, which fails if the pass leaves T0 unwritten; tracker run: every bundle synchronized with numbers received in both bitmap words, a core reset of minimum length, then every window reads unsynchronized at 0 with no timeout after three rounds of sweep visits, and the first fragment of every bundle (0x000010) is in-order with no loss. It fails if the pass leaves any of T0 to T2 unwritten.
   * - R32
     - serious
     - CONTROL's leaf is taken as full, with 8 reset scan flops on 180 um (46.5 fF, 0.149 ns at the typical corner). The change order's flop would be a ninth sink with about 30 um more wire, 53.5 fF and 0.168 ns, which breaks both the 8-sink rule and the 150 ps target on a tree that is frozen by then.
     - No change, because the premise does not hold. CONTROL has a separate gate in the register file, below the register file's unit gate and open for reset or a write to CONTROL, and that gate clocks exactly one register (``inject_enable``, bit 0). Bits 31 to 1 are reserved and read as zero. Under the leaf rule of at most 8 sinks within 45 um that gate stays one leaf with one sink, and the change order's bit 1 makes two, six below the limit. The design specification (Change order) already puts the new bit on this register's existing gated clock. The hold effect of the added load is R26.
     - registers run (CONTROL keeps bit 0 only when every bit is written); the change order's sign-off run, whose clock-pin slew check includes the new flop
   * - R33
     - minor
     - The plan counts the clock root as adding to idle and full load alike. With 1.2 mW idle against 9.4 mW at full load, that leaves at most 0.25 mW for the always-running part of the clock, since (1.2 + X) / (9.4 + X) must stay at or below 0.15. The free branch (stand-in buffer, free top and level-0 buffers, clkbuf_4 leaves, the unit gates' latches and the delay stages, and about 4,100 um of wire to the sweep interval counter and the hold-queue tick counter) is about 0.6 mW at the typical corner by hand, which gives 18% under that accounting. The result then rests on the gated branches' clock power at full load, which the plan does not give.
     - The budget and the leaf rule are set from the measured tree.
     - own idle-power check on the trimmed layout of record (flow of 6377b89, development build) and on its change-order layout: 7.6% of full load (3.938 against 51.498 mW for both); 7.6% on release 1.0's layout as well (3.943 against 51.569 mW). The third structure's buffers below the unit gates switch every cycle under load, which raised full load (runs record Idle power).
   * - R34
     - serious
     - The deframer pipeline's gate was taken to open only for bytes being accepted. With one frame open and flags on every other channel, the gate would close behind the closing flag at stage 1, and its descriptor would wait for the next data byte anywhere.
     - No change, because the premise does not hold. The enable table (design specification, Idle power) also opens that gate for a byte in the read or update stage, an upper sequence write and a descriptor, and each unit gate's enable is given there. The review was given the clock section only.
     - idle run: traffic on one link of every bundle, then flags on every channel, and every closed frame's verdict taken before the idle window starts; every run: each uncontended verdict exactly 7 cycles after its flag
   * - R35
     - serious
     - From Liberty at the plan's loads, the unit gate takes 0.60 to 0.72 ns against 0.55, the pin net and level 0 are also over, and the latest sink comes to 3.01 to 3.44 ns against the budgeted 3.2 ns, which leaves as little as 0.06 ns for routing. A branch with two levels above level 0 reaches 3.41 to 3.91 ns.
     - The finding stands in its conclusion. The unit gates drive 4 to 5 cells once delay stages stand in front of top buffers (39 to 44 fF, 0.53 to 0.55 ns), but the far top wires and their repeaters take 0.58 and 0.77 ns, and the latest sink at global route is 3.580 ns. Open.
     - global route of this tree (runs record Clock tree, section Third structure): 3.580 ns latest, 3.35 ns on the far units' paths without delay stages; the development layout of 25ab755's closure with two repair passes: 3.660 ns latest at sign-off's extraction. Open.
   * - R36
     - serious
     - Nothing keeps the port registers within 0.4 ns of their clock's mean. The ``vd_*`` registers on the east edge are natural late sinks, and a tree with 0.55 ns of skew can leave them 0.5 ns off the mean.
     - No change to the plan. The own clock-tree check reports the port registers' spread against the mean at every corner and mode, and sign-off checks port skew. The second structure missed sign-off's port skew (0.565 ns, the hold queue's occupancy registers).
     - own clock-tree check: 0.167 ns at global route of this tree, 0.246 ns on its routed base; the development layout of 25ab755's closure with two repair passes: 0.278, 0.155 and 0.098 ns at the slow, typical and fast corners, and sign-off's port skew passed (clocks check)
   * - R37
     - minor
     - The typical corner's 150 ps clock-pin slew holds only for a leaf net up to about 32 fF. Eight sinks within 45 um can need 200 to 250 um of wire, 0.16 to 0.18 ns.
     - No change. Leaves are built as groups whose extent is at most 45 um, and sign-off's clock-pin slew check reads every sink at the typical corner.
     - tree stage estimate: worst sink 140 ps (runs record Clock tree); second structure at sign-off 134.59 ps; sign-off's clocks check passed on the development layout of 25ab755's closure with two repair passes
   * - R38
     - minor
     - The plan does not say how the slew target is carried. A 150 ps clock-path limit in the SDC could not be met at the slow corner.
     - No change. The SDC sets 1.0 ns on every pin, the tree included, which sign-off's electrical check reads at every corner, and the 150 ps target is sign-off's clock-pin slew check at the typical corner (R30).
     - sign-off electrical and clocks checks; sign-off's electrical check passed on the development layout of 25ab755's closure with two repair passes (worst clock-tree pin 0.871 ns at the slow corner)
   * - R39
     - minor
     - A whole delay stage is 0.19 to 0.26 ns at the slow corner, so stages added until the 90th percentile is reached can push a leaf past the latest natural one, and stages held back leave up to 0.26 ns.
     - The design specification now says that a wire may stay up to one stage short of its target and that the skew budget carries one stage.
     - skew figures of the own clock-tree check at global route (0.455 ns) and on the 0.567 ns on the development layout of 25ab755's closure with two repair passes
   * - R40
     - minor
     - CONTROL's leaf may be full, so the change order's flop would be a ninth sink, and nothing stops the change order's run from moving delay stages on the frozen tree.
     - No change (as R32). CONTROL's gate clocks one register, so the new flop makes two sinks. The change order's script moves no delay stage and resizes no clock cell, and the frozen check compares the tree.
     - change order's sign-off run (frozen and clock-pin slew checks); the change order's script on the development repair layout of 25ab755: completed, no cell of the base moved (its sign-off run not made)
   * - R41
     - minor
     - The plan counted only the free branch's delay stages as added idle clock load, but a delay stage moved in front of a unit gate and the AXI root delay switch in idle too.
     - The design specification now counts all three.
     - idle-power check: 8.7% at global route of this tree; not yet measured on a routed layout of this tree
   * - R42
     - serious
     - The trim's own timing does not see its edits. Eleven of the 59 joined nets carry no wire, other edited nets keep their old extraction, and the clone's load on the clock pin's net reads 0.46 fF against 5.2 fF routed. Routed minus predicted arrival runs from -0.116 to +0.124 ns, wider than the 0.1 ns between the 3.40 ns target and the limit. A statistics stage register read 3.398 ns in the pass, was left alone, and routed at 3.467 ns.
     - The last repair pass now reads the latest sink on the extraction of its own routed edits (sign-off's rules) and, while it is over 3.43 ns, trims again on that extraction, repairs hold, and routes and extracts again, at most twice. Only one gate clone is made in the whole pass.
     - the pass on release 1.1's third pass (development run with four threads): its first extraction read 3.467 ns, as sign-off does; a second clone in the next round put every sink 0.045 ns later again (3.463 ns), which the one-clone rule now prevents. The release run of 19380ed: the pass's last line and the own clock-tree check on sign-off's extraction.
   * - R43
     - moderate
     - The clone adds a load to the clock pin's net (9 to 10 loads, 65.3 to 70.5 fF), so 9,182 sinks became later by up to 0.057 ns, and the pass routes that net and the rule gate's 58-pin test enable again from scratch.
     - No change. Only one gate is cloned and its cost is in the record. Keeping the pin net's route and adding only the new pin's connection is open.
     - own clock-tree check and the sign-off run on the trim pass's development layout
   * - R44
     - moderate
     - The skew floor takes the removed stage's cell delay as the shift, but the Q1 SRAM's read clock fell 0.36 ns for a 0.30 ns stage, so the floor can be undershot, and the same removals put the Q0, Q1, T1 and T2 read clocks up to 0.36 ns ahead of the registers that read them, against the design specification's balance rule.
     - The design specification (Clock tree and scan) now states the exception. The skew and the read paths are measured, not assumed.
     - own clock-tree check: skew 0.512 ns at the slow corner (limit 0.6); the sign-off run's slack check on the same layout
   * - R45
     - moderate
     - The trim loop ends without an error at its round cap or with a skipped sink over the limit, its last line gives the figure in its own timing (3.414 against 3.467 ns routed), and nothing in the flow measures insertion after the route.
     - The pass's report session now gives each clock's earliest and latest sink on the pass's extraction, and the pass's last trim line gives the latest sink on that extraction (R42). The own clock-tree check in make signoff still fails the build over the limit.
     - repair report of the release run of 19380ed; own clock-tree check in make signoff
   * - R46
     - minor
     - A net destroyed by a later removal can stay in the list of nets that the pass routes again, when two stages of one chain go in separate rounds, and the route step would then read a freed handle.
     - The trim now keeps the joined nets' names, and the pass looks each up before it routes it again, leaving out a net that no longer exists.
     - trim pass log of the release run of 19380ed
   * - R47
     - minor
     - The trim's record gave the slow corner only and said that func and shift read the same, but shift mode's port-register spread is -0.290 ns against 0.164 ns in func (limit 0.4).
     - The record now gives every corner and mode.
     - own clock-tree check on the sign-off run's extraction at every corner and mode (runs record Clock tree, section Fourth attempt)
   * - R48
     - serious
     - The insertion budget added up to exactly 3.5 ns, and three of its rows were already exceeded by measured paths: a unit gate with 12 top buffers carries about 89 fF (0.72 ns, not 0.55), the far units' top wire and repeater take about 1.4 ns, and the far path adds up to 3.65 ns at global route.
     - The budget now follows the far path as measured (3.65 ns at global route) and gives the trim its share: the last repair pass takes the latest sinks to 3.40 ns on its own extraction and stops at 3.43 ns at most.
     - own clock-tree check at global route of each structure (runs record Clock power at full load) and on sign-off's extraction in the release run of 19380ed
   * - R49
     - serious
     - The trim still could not see its own edits (R42), so a sink left at 3.40 ns could route at up to 3.524 ns.
     - As R42.
     - as R42
   * - R50
     - moderate
     - Idle had no budget and no margin, and the plan aimed at the free branch's top wires, while its level-1 and level-2 buffers cost more in idle (1.48 against 0.47 mW at global route on release 1.1). The first two structures read 4.17 and 4.18 mW in idle at global route, about 0.19 mW over 3.938 mW once scaled to sign-off's extraction.
     - The design specification (Idle power) now gives an idle budget by part, from release 1.1's sign-off extraction. The free branch keeps four top wires.
     - idle-power method at global route: 3.818 and 3.831 mW for the third and fourth structures; idle-power check of the release run of 19380ed
   * - R51
     - moderate
     - The power budget reused the second structure's figures for a structure that had not been run, and one sentence of it (buffer and leaf gate counts and their power) had no source.
     - The budget table now gives release 1.1's sign-off figures and the fourth structure's global-route figures beside each row, and the sentence is gone.
     - power by level at global route of the fourth structure; idle-power check's full-load figure in the release run of 19380ed
   * - R52
     - serious
     - The 150 ps clock-pin slew rested on a driver-pin figure and an unmeasured load. At a 35 fF leaf the wire adds about 31 ps to the driver's 119 ps, and an ``sdlclkp_2`` sized to 0.2 ns at the slow corner can pass 150 ps at the typical one.
     - The fault was larger than stated: the leaf estimate read the clock pins' capacitance in pF and added it to the wire in fF, so the limit bound only the wire, and the third structure had 72 pins over 150 ps. The estimate now counts the pins in fF, the limit is 36 fF for pins and wire, and an ``sdlclkp_2`` leaf may take 0.18 ns at the slow corner.
     - clock-pin slew at global route of each structure (28 pins over 150 ps at 42 fF, worst 160 ps); sign-off's clock-pin slew check in the release run of 19380ed
   * - R53
     - moderate
     - The skew budget added up to the limit, the second structure read 0.458 ns at the tree stage against 0.45 ns, and a branch trimmed to the floor with R44's undershoot could end 0.627 ns from the latest sink.
     - No change to the budget. The design specification now says that skew after the trim is measured at every corner and mode, not derived.
     - own clock-tree check on sign-off's extraction at every corner and mode in the release run of 19380ed
   * - R54
     - minor
     - The sizing step reads the arrival at each cell's own loads with the whole stage swapped to one candidate, so the slower edge into the stage below (up to 0.07 ns) and a mix of masters in one stage are not in its reading.
     - No change to the step. The design specification states the error, and the balance after it reads the sinks themselves.
     - tree stage's balance log (latest sink after the balance) of each structure
   * - R55
     - minor
     - The plan deferred the channel table's sub-gating, the largest lever, and did not assess wider clock wires, though the first structure had almost no margin.
     - Sub-gating changes the RTL and the change order's patch, which this release does not carry, and it stays open. Wider wires act on the top wires, 1.0 of 42.2 mW, so they were not tried for power. Open.
     - not run

R22 to R26 come from a review of the changed clock plan (unit gates at the
root point, cloned leaf gates, the lookup-free branch-gate enables).

The first review left one budget open: the 3% IR budget could not be checked
without a strap pitch. The design specification now derives an estimate from
a chosen pitch, and the power-grid run record gives the measured drop.
