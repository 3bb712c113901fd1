# Kimberlite-MLM

Kimberlite-MLM is the analyzer core of a handheld WAN tester. It takes the
byte stream of a channelized framer (256 channels, one byte per cycle),
deframes HDLC on every channel, parses multilink PPP fragments, and sends the
capture buffer manager one verdict per closed frame: pass, drop, duplicate,
hold or discard, as set by up to `RULES` impairment rules. In parallel it
classifies every fragment against its bundle's 64-fragment window (in order,
reordered, duplicate, late, lost, timed out) and keeps per-bundle counters
that software reads over AXI4-Lite. The block is a sky130hd hard macro at
83.3 MHz with ten SRAM macros.

![layout](runs/layout.png)

## Targets and results

RTL freeze was declared at commit fb616f0. Two changes followed it, each
for a failing test: commit 9446a6b, the same logic in a form that Icarus
elaborates, so that the four-state check runs; and commit 26baf63, which
mends the hold queue. Its tick counter and stored due tick are 15 bits,
and an entry is due while their difference modulo 2^15 is below 2^14, so
an entry that reaches the head 8,192 or more ticks after its due tick is
released at once. The bench's run hold_wait fails on the earlier hold
queue (run by hand on a copy with it) and passes on the mended one. The
same commit gives the paths between `clk` and `aclk` an offset window in
the constraints: `aclk` may come 0.5 ns early to 1.0 ns late against `clk`
at the pins (integration notes, Clocks).

The current RTL has no signed-off layout. Its ninth release run (commit
a312a2b, which puts the clock tree's long wires under a rule of double
width and spacing; runs record Release runs, section Ninth release run)
reached a closure layout with setup at +0.101 ns, hold at +0.025 ns, and
the core clock from 2.922 to 3.350 ns at the slow corner on the closure's
own extraction (skew 0.429 ns). Its first repair pass left 228 of the
rule's nets open, so the run was stopped and went on from the closure on
commit c03e047, which routes those nets again whole: its three repair
passes ended with setup at +0.213 ns, hold at +0.048 ns and the core
clock from 2.918 to 3.399 ns on the passes' own extraction, and its trim
pass wrote the layout of record with no trim edit (3.399 ns). Its sign-off
lanes and hand-off views had not run when this was written, so no layout
of the current RTL is signed off yet. The last finished, signed-off layout is release 1.1 (commit 6377b89,
tag v1.1), whose hold queue still has the lapse that 26baf63 mends: an
entry that reached the head 8,192 or more ticks after its due tick waited
up to 8,192 ticks more. Every layout figure below, and the integration
notes' pin, clock and power figures, are release 1.1's. Its release run
(runs record Release runs, section Fourth release run) started from a
clean checkout with an empty build folder, ran `make signoff
SIGNOFF_FLAGS=--record` and then `make handoff`, and ended `SIGNOFF PASS
kimberlite: 29 passed` and `SIGNOFF PASS kimberlite_eco: 30 passed`, with
every own check of both revisions passing. HEAD's flow no longer builds
that layout, which builds from its tag.

HEAD's flow builds the clock tree of commit 19380ed (leaves grouped by
estimated load, every stage sized to the slack of its sinks), with unit
gate clones for the four latest top wires (a2ccad8), the loads of each
far wire sized together (d0d867e) and the top, repeater and upper level
wires at double width and spacing (a312a2b), and its last repair pass
trims the core clock on the routed database (runs record Clock tree,
sections Unit gate clones at the tree stage, Far wires at the tree stage
and The clock trunk rule against spread top buffers).

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | +0.302 ns at sign-off (the tracker's classify register to its count-gate enable); typical +3.216 ns, fast +4.292 ns | met |
| AXI clock | 24.0 ns, synchronous | met at every corner | met |
| scan shift | 40.0 ns | setup met at every corner (+10.064 ns slow) | met |
| hold | 50 ps uncertainty, fast corner too | +0.056 ns worst (fast corner, func and shift) | met |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles | met (sign-off goals) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (sign-off goals) |
| outline | die area 5,960,000 to 5,990,000 um2, fixed at RTL freeze | die 2673.98 x 2235.84 um, 5,978,591 um2, set as numbers in the floorplan settings | met (sign-off goals) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.74 x 2214.08 um, aspect 1.199 | met (floorplan check) |
| clock skew | 0.6 ns | core clock 0.512 ns at the slow corner, 0.255 typical, 0.182 fast; AXI 0.218 (own check, extracted, func and shift) | met |
| clock insertion | 3.5 ns | core clock 3.467 ns at the slow corner (mean 3.271, a statistics stage register), 1.905 typical, 1.249 fast; AXI 3.263 slow (own check, extracted, func and shift) | met |
| clock means, port registers | within 0.6 ns; 0.4 ns of the mean | means 0.107 ns apart; port registers within 0.164 ns in func and 0.290 ns in shift (own check, slow corner); sign-off port skew 0.156 ns | met |
| clock pin slew | 150 ps at the typical corner | 118.31 ps | met |
| routing, DRC, LVS | no violation, met1 to met4 | router check and DRC clean, LVS passes, no net over the antenna ratio | met |
| slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.736 ns at the slow corner (an SRAM address) | met |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.290% (VDD), 0.298% (VSS), fed at both ends of every met5 strap as the top can feed them (sign-off run with `--only power,ir` on the layout of record rebuilt from 0da9b8c, with 19380ed's configuration); 0.074% and 0.038% fed over the whole straps | met |
| idle power | at most 15% of full load | 7.6% (3.938 against 51.498 mW of cells, extracted, typical corner) | met |
| four-state simulation | no control output unknown after reset | passes (Icarus 13) | met |
| scan shift simulation | every chain | 8 chains, 13,424 flops, pass | met |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,858 synthesized with RULES = 12 | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 8 runs pass on the RTL and on the routed netlist; 99.84% lines, 98.14% branches; mutants 30 of 30 and 19 of 20 | met |
| RTL against the layout | equivalence and register pairing | equiv and rtl pass | met |
| tracker loop margin | 0.6 ns kept for the change order (review table R7) | +0.701 ns in the repair stage's own report (extracted, slow corner) | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

The change order (CONTROL[1], `discard_beyond`) is delivered as patches in
`eco/` and as a layout ECO on the layout of record (`make eco`, runs record
Change order layout). The ECO script, unchanged, found every object by
query on the trimmed layout, added 32 cells for the change and 4 slew
buffers and moved no cell of the base. Its sign-off run (`signoff/kimberlite_eco.toml`,
the same limits, `--record` in the same `make signoff`) ended
`SIGNOFF PASS kimberlite_eco: 30 passed`:

| target | specification | measured | status |
|---|---|---|---|
| function | the changed RTL | the patched bench passes its runs on the RTL and the layout netlist; equiv proves all registers against the patched RTL's netlist | met |
| size | at most 150 cells added, at most 2% of instances moved | 36 cells added, none of the base moved | met (frozen check and goals) |
| clock tree and scan | tree frozen; the flop on CONTROL's clock leaf and an existing chain | frozen check passes: ports, pins, pin order, outline and clock tree unchanged | met |
| timing | as the base | setup +0.243 ns (slow corner, the tracker's count-gate enable), hold +0.056 ns; no slew or capacitance miss | met |
| layout | as the base | routing clean, no antenna miss, LVS passes, DRC clean | met |
| own checks | as the base | `make eco-own-checks` in the same run: four-state simulation of the patched RTL, scan shift through every chain and the clock-tree check (3.468 ns, skew 0.512 ns) pass; idle power 7.6% of full load on the ECO layout (3.938 against 51.498 mW) | met |

CI (`.ci/run`) passed on a clean clone of commit a685eef in 81 minutes
(`ci: 4 passed, 0 failed`), at the lowest priority beside the ninth
release run. The commits after it change the tree's default (the clock
trunk rule on), the repair and change order scripts and the repair
report, none of which CI runs, add a target to `flow/flow.mk` that CI
does not call, and change documents. Its function checks in that
run: bench 13 of 13 items (72 s of runs in all), lines 99.84% and
branches 98.14%, mutants 30 of 30 and 19 of 20, and the tick-clear proof
on the 15-bit counter.

## Status

Signed off, in the release run of 6377b89 (release 1.1, whose hold queue
has the lapse): the block `kimberlite` on its layout of record
(`SIGNOFF PASS kimberlite: 29 passed`, with `--record`, figures in
runs/signoff.csv) with every own check, and the change order on it
(`SIGNOFF PASS kimberlite_eco: 30 passed`) with every own check. `make
handoff` in the same run wrote the views of both revisions, each corner in
a session of its own (the `clk` pin is 60.5, 61.5 and 61.3 fF at the slow,
typical and fast corners, and the fast view gives `vd_valid` 1.464 ns
after `clk` against 4.187 ns in the slow view). They are not committed.
`signoff run --release`, run on the development build of the same layout
with output folders of its own, ended `SIGNOFF PASS kimberlite: 30 passed`
and `SIGNOFF PASS kimberlite_eco: 31 passed`.

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run, which CI runs; the closure stage
with sign-off's extraction and the repair stage on its routing; setup, hold,
slew, capacitance and antennas at sign-off; routing, DRC and LVS clean; the
clock insertion and skew at every corner and mode; the tracker loop's
margin for the change order; the floorplan, four-state, scan shift and
idle-power own checks; the change order's RTL, bench and document patches
and its layout ECO; the release run of both revisions from a clean
checkout, with the hand-off views of both (release 1.1). For the current
RTL: the hold queue's mend with its bench run, the regenerated change
order bench patch (ten runs pass), the tick-clear proof, the offset window
in the constraints, and CI.

Open:

* The layout of the current RTL and the sign-off of both revisions on it,
  with every own check, the hand-off views, the figures in
  runs/signoff.csv, the integration notes' pin, clock and power figures and
  the change order document's result paragraph. The eighth release run
  (d0d867e) read the core clock's latest sink at 3.513 ns after its repair
  passes, over the 3.5 ns limit, on a free-branch top wire that left the
  root on 403 um of met1. Under the clock trunk rule (a312a2b) that wire
  ran on met3 and met4 alone and the free branch's latest sink came to
  3.254 ns on the base route, while spreading the top buffers at the root
  left it on met1 (runs record Clock tree, section The clock trunk rule
  against spread top buffers); why the detailed router leaves the guide's
  layers for met1 on that wire without the rule is not found. The ninth
  release run's closure met every figure that its own reports give, but
  its first repair pass's incremental detailed route left 228 of the
  rule's nets open, with no router violation. Commit c03e047 routes those
  nets again whole in each repair pass and in the change order, and the
  repair report now stops on an open route. On that commit the run's three
  repair passes left no open route (setup +0.213 ns, hold +0.048 ns, core
  clock 2.918 to 3.399 ns on their own extraction), and its trim pass
  wrote the layout of record with no edit; the sign-off of both
  revisions, the own checks (the clock-tree check on sign-off's
  extraction among them), `make crossings` and the hand-off views are
  still to run on it (runs record Release runs, section Ninth release
  run). The change order's
  script with the same change was tried once on a copy of a repair pass's
  layout, and its route had not ended, so the change order on the trunk
  rule is not shown to route clean yet.
* The tracker loop's margin read +0.451 to +0.574 ns in the closure's and
  repair passes' reports of the seventh release run, and +0.584 ns in the
  eighth run's closure and +0.588 to +0.607 ns in its repair passes, and
  +0.632 ns in the ninth run's closure and +0.721 ns in its repair passes
  on c03e047, against the 0.6 ns kept for the change order (review
  table R7); the change order's own sign-off on the new layout judges
  whether it still meets timing.
* The worst setup and hold slack of the paths between `clk` and `aclk` at
  each corner and mode on the new layout (`make crossings`, written for
  this and tried on the release run's placement only) are not in yet. The
  window that the integration notes state rests on sign-off's timing of
  those paths with the window in the constraints, so it is not confirmed
  until that layout passes.
* The hold queue's bound that keeps an entry due (every hold ahead falls
  due within 2^13 ticks, and the link is then free for the releases within
  a few hundred ticks under the traffic that the interface specification
  allows) is argued, not checked by a tool or a test. The bench's run
  hold_wait covers a wait of 8,193 ticks, against the 2^14 that the
  comparison allows.
* The bench's runs take 88 to 94 s in all, against the sign-off command's aim of
  40 s, since hold_wait must simulate 8,191 ticks (524,000 cycles, 37 s);
  gatesim and mutants take longer for it.
* Release 1.1's insertion margin is 33 ps (3.467 ns against 3.5 ns). The trim's own
  timing does not see its edits, and its error against the routed
  extraction runs from -0.12 to +0.12 ns, so the pass meets the limit on
  this layout but does not guarantee it. Its result is judged by the own
  clock-tree check after extraction, which fails make signoff over the
  limit. The clone loads the clock pin's net, which made every sink about
  0.045 ns later. The review of the trim (review table R42 to R47) lists
  these with the other open points of the pass.
* The trim put the read clocks of Q0, Q1, T1 and T2 up to 0.36 ns ahead of
  the registers that read them. The paths are timed and pass, and the
  design specification states the exception (R44).
* Mutant 107 (reset taken out of the hold queue's tick-counter clear)
  survives the bench, since the sign-off command's own proof of it is
  undecided. `make prove` shows with SymbiYosys that the change is seen at
  no output of the hold queue except its SRAMs' write data in cycles that
  do not write, provided that `init_active` is high after every reset edge,
  which the same target proves of the register file. The step joining the
  two is argued, not checked by a tool. Mutant 29 (a term of the tracker
  loop's beyond-mark range held at 1) is caught since the tracker run has a
  sweep visit whose mark lies past the top of the ring (commit 6a42e06).
* The register pairing check (rtl) rests 5 of its 40,734 compare points
  on 20,000 random cycles (the tracker's `stat_event_count[2]` to `[6]`),
  not on a full proof, as in every run since fb616f0.
* CI takes 37 to 59 minutes against an aim of 20 (57 on 4d41dba, beside a release run). Its timing-driven global
  placement alone takes 32 to 42 minutes on about one core (routability
  mode, 1,549 of its 1,936 iterations), so more threads in the flow lane
  cannot shorten it, and the function checks already run beside it.
* Full-load power is up since the third clock structure: the idle-power
  check's cells draw 51.498 mW in the workload run (27.614 mW on dcd9a84's
  layout) and sign-off's power figure is 116.0 mW (96.9 mW). The rise is
  all clock power (runs record Idle power, section Where the clock power
  goes under load). Release 1.2 aimed at 36 mW with idle at most 3.938 mW
  and every other target kept; it was judged at global route only, and its
  release run (the fifth, commit 19380ed) has no result, since its build
  folder did not survive. The channel table's sub-gating and wider
  clock wires were not tried (review table R55).
* Setup has 0.302 ns of margin at the slow corner and hold 0.056 ns at the
  fast corner; the typical corner's clock pin slew is 118 ps against 150 ps.
* The cell count is a third above the statement of work's estimate, mostly
  the 256-entry channel table in flip-flops that the plan calls for.

Known limits of the design (integration notes, Known limits): held
fragments are released in the order of their holds through one queue, so a
short delay held behind a long one leaves with it (1.0 ms held just after
5.0 ms leaves after 5.0 ms), and once 512 fragments are held further delays
pass and are counted in `HOLD_OVERFLOW` (review table R27); a repeat of a
fragment that its bundle already received in order is counted late, not
duplicate, because the tracker keeps no record below the expected number
and the one-cycle window loop is not changed in this revision (R28); one
enabled channel that never sees a flag keeps the lookup-free enables high
in idle (R25).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `kimberlite` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the reorder tracker |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | OpenROAD-flow-scripts settings and the team's Tcl hooks, the clock trees, the closure stage and the repair stage |
| `scripts/` | run-time SRAM views, the floorplan check and the own sign-off scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, integration notes, review table |
| `eco/` | the change order: RTL, bench and document patches, the layout ECO script and its make targets |
| `runs/` | run table, run records, layout pictures |

## Tools

The build needs `signoff` (the sign-off command, 1.6 or later),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the sky130A
PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` (`$PDK_ROOT`), Verilator
5, Icarus Verilog 13, SymbiYosys (`sby`, for `make prove`), KLayout and GNU
Make. `make model` also needs Debian's
`rumur`, which it installs when missing.

## Use

```
make ci          # the test command: lock, design, bench, coverage and mutants; the change order's bench; the tick-clear proof; the flow through placement, the floorplan check, the early sign-off run
make prove       # the proof that the hold queue's tick counter needs no reset clear (SymbiYosys, about 6 minutes)
make bench       # the testbench runs on the RTL
make model       # the Murphi models (outside CI, about four minutes)
make signoff     # every stage to GDS with the closure and repair stages, the layout picture, the sign-off run and the own checks, then the change order's layout, sign-off run and own checks
make eco-bench   # the change order's patched bench
make eco         # the change order's layout on the layout of record
make handoff     # GDS, LEF, netlist, SDC, and SPEF and Liberty at each corner, for the layout of record (build/handoff) and the change order (build/handoff-eco)
make clock-grt   # clock-tree figures and stage table on the global-route parasitics
make tree-image  # runs/tree.png: cells and the clock nets by tree level on the layout of record, no supply grid or fill
make crossings   # worst setup and hold slack of the paths between clk and aclk at each mode and corner, on the extracted layout of record
make feed-points # sign-off's feed points at both ends of every met5 strap, written into both sign-off configurations
```

`make signoff-run SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a
change that moves the figures.

A stage runs again when the checksums of its input files change
(`build/stamps`), not their dates. Thread counts are pinned by stage, since
a stage gives the same result again only at the same count: synthesis, the
floorplan and the change order at eight, placement and the clock trees at
six, the base route at seven, and the closure and the repair passes at
twelve.
