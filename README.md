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

RTL freeze was declared at commit fb616f0. One change followed it, for a
failing test: Icarus could not elaborate the injector's write-enable loop, so
the four-state check could not run (commit 9446a6b, same logic).

Release 1.0 is commit dfe1783. Its release run (runs record Release runs,
section Third release run) started from a clean checkout with an empty
build folder and ran `make signoff SIGNOFF_FLAGS=--record`, then `make
handoff`, in 4 h 29 min. It built both revisions: the base's sign-off run
ended `SIGNOFF PASS kimberlite: 29 passed` and the change order's `SIGNOFF
PASS kimberlite_eco: 30 passed`, and of the own checks only the clock-tree
check fails, at the core clock's insertion at the slow corner. The design
is therefore not signed off as a whole. `signoff run --release`, run on
the same build afterwards, passed both levels, but it does not judge that
own check (Status). The layout of record is that run's repair layout. Its GDS is the one
of the development build that had been the layout of record before (flow of
1274d79), record for record but for the timestamps, since the flow now pins
its thread counts by stage. The figures
below and the picture come from this run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | +0.238 ns at sign-off (a channel register to the channel table's written-gate enable); typical +3.199 ns, fast +4.249 ns | met |
| AXI clock | 24.0 ns, synchronous | met at every corner | met |
| scan shift | 40.0 ns | setup met at every corner (+10.024 ns slow) | met |
| hold | 50 ps uncertainty, fast corner too | +0.052 ns worst (fast corner, func and shift) | met |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles | met (sign-off goals) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (sign-off goals) |
| outline | die area 5,960,000 to 5,990,000 um2, fixed at RTL freeze | die 2673.98 x 2235.84 um, 5,978,591 um2, set as numbers in the floorplan settings | met (sign-off goals) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.74 x 2214.08 um, aspect 1.199 | met (floorplan check) |
| clock skew | 0.6 ns | core clock 0.478 ns at the slow corner, 0.264 typical, 0.185 fast; AXI 0.218 (own check, extracted, func and shift) | met |
| clock insertion | 3.5 ns | core clock 3.589 ns at the slow corner (mean 3.286, the hold queue's `write_delay[0]`), 1.960 typical, 1.284 fast; AXI 3.263 slow (own check, extracted) | open |
| clock means, port registers | within 0.6 ns; 0.4 ns of the mean | means 0.122 ns apart; port registers within 0.242 ns (own check, slow corner); sign-off port skew 0.175 ns | met |
| clock pin slew | 150 ps at the typical corner | 118.31 ps | met |
| routing, DRC, LVS | no violation, met1 to met4 | router check and DRC clean, LVS passes, no net over the antenna ratio | met |
| slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.736 ns at the slow corner (an SRAM address) | met |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.073% (VDD), 0.038% (VSS), fed over every met5 pin of each rail; the top's feed points are not yet given | met as measured, weak figure |
| idle power | at most 15% of full load | 7.6% (3.943 against 51.569 mW of cells, extracted, typical corner) | met |
| four-state simulation | no control output unknown after reset | passes (Icarus 13) | met |
| scan shift simulation | every chain | 8 chains, 13,424 flops, pass | met |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,858 synthesized with RULES = 12 | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 8 runs pass on the RTL and on the routed netlist; 99.84% lines, 98.14% branches; mutants 28 of 30 and 19 of 20 (29 of 30 and 19 of 20 in CI of ef2fde2, with the registers run's new pattern) | met |
| RTL against the layout | equivalence and register pairing | equiv and rtl pass | met |
| tracker loop margin | 0.6 ns kept for the change order (review table R7) | +0.701 ns in the repair stage's own report (extracted, slow corner) | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

The change order (CONTROL[1], `discard_beyond`) is delivered as patches in
`eco/` and as a layout ECO on the layout of record (`make eco`, runs record
Change order layout). The ECO script, unchanged, found every object by
query on the new layout, added 32 cells for the change and 4 slew buffers
and moved no cell of the base. Its sign-off run (`signoff/kimberlite_eco.toml`,
the same limits, `--record` in the same `make signoff`) ended
`SIGNOFF PASS kimberlite_eco: 30 passed`:

| target | specification | measured | status |
|---|---|---|---|
| function | the changed RTL | the patched bench passes its runs on the RTL and the layout netlist; equiv proves all registers against the patched RTL's netlist | met |
| size | at most 150 cells added, at most 2% of instances moved | 36 cells added, none of the base moved | met (frozen check and goals) |
| clock tree and scan | tree frozen; the flop on CONTROL's clock leaf and an existing chain | frozen check passes: ports, pins, pin order, outline and clock tree unchanged | met |
| timing | as the base | setup +0.236 ns (slow corner, the tracker's count-gate enable), hold +0.052 ns; no slew or capacitance miss | met |
| layout | as the base | routing clean, no antenna miss, LVS passes, DRC clean | met |
| own checks | as the base | `make eco-own-checks` in the same run: four-state simulation of the patched RTL and scan shift through every chain pass; idle power 7.6% of full load on the ECO layout (3.943 against 51.569 mW); the clock-tree check fails as the base's (3.591 ns, skew 0.479 ns) | clock tree open |

CI (`.ci/run`) passed on a clean clone of commit ef2fde2, the last
change to a checked file, in 56 minutes (`ci: 3 passed, 0 failed`), beside
a sign-off run. It passed on dfe1783 in 55 minutes, beside the release
run's placement, and on 508535c in 37 minutes on an idle machine.

## Status

Signed off by the sign-off command, in the release run of dfe1783: the
block `kimberlite` on the layout of record above (`SIGNOFF PASS kimberlite:
29 passed`, with `--record`, figures in runs/signoff.csv), and the change
order on it (`SIGNOFF PASS kimberlite_eco: 30 passed`). Not signed off: the
design as a whole, because the own clock-tree check fails the core clock's
insertion at the slow corner in both revisions (below). Hand-off views of
both revisions were written by `make handoff` in the same run (every
corner's session reported its views written); they are not committed.

The earlier layout of record, the repair layout of dcd9a84 (seventh whole
sign-off run, `SIGNOFF PASS kimberlite: 29 passed`; core clock 4.018 ns
latest and 0.670 ns of skew), is superseded; its records stay in the runs
records Closure and Change order layout.

What changed in the flow since 508535c, with the evidence in the runs
record Release runs:

* The placer's target density is 0.40 (was 0.55). The channel table had
  packed the deframer's channel, where every route, the clock's included,
  detoured round D1. On the same floorplan the routed base went from
  -1.766 ns of setup and 118 slew pins to -0.015 ns and one, and the core
  clock's skew from 0.661 to 0.549 ns.
* The repair stage puts a buffer for distant loads half way, gives a clock
  net over 0.95 ns of slew a clkbuf_16 half way, repairs antennas with
  `-allow_congestion` (which had stopped the first release run with
  DRT-0352), leaves its wire loads out of the written constraints (a net's
  `set_load` takes precedence over its parasitics, so the next pass had
  timed 28 nets with the estimate), reports each pass from a session of its
  own, and runs three passes.
* Thread counts are pinned by stage (placement through the closure at 6,
  the rest at 8), because the placer, the router and repair give the same
  result again only at the same count.

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run, which CI runs; the closure stage
with sign-off's extraction and the repair stage on its routing; setup, hold,
slew, capacitance and antennas at sign-off; routing, DRC and LVS clean; the
clock skew; the tracker loop's margin for the change order; the floorplan,
four-state, scan shift and idle-power own checks; the change order's RTL,
bench and document patches and its layout ECO; the release run of both
revisions from a clean checkout, with the hand-off views of both.

Open:

* Clock insertion. The core clock reaches its latest sink 3.589 ns after
  the pin at the slow corner (limit 3.5 ns; mean 3.286 ns), own check on
  the layout of record, both modes; the typical and fast corners and the
  AXI clock pass. The far units' paths take about 3.35 ns with no delay
  stage, so the third structure has no room under 3.5 ns once routed.
  Three structures miss (runs record Clock tree; signoff/pending).
* Release bars. `signoff run --release` on the base, run on the release
  build after the release run, ended `SIGNOFF PASS kimberlite: 30 passed`.
  It does not judge the own clock-tree check, which stays pending, so this
  is not a sign-off of the design. The change order's run with `--release`
  ended `SIGNOFF PASS kimberlite_eco: 31 passed`. Two earlier release runs did not judge
  the design: the first (508535c) stopped in its repair stage on congested
  guides (DRT-0352), and the second (7152873) missed setup and slew after
  its repair stage, and its sign-off runs were ended by the out-of-memory
  killer while a second sign-off ran beside them.
* Two mutants survive the bench. The release run's mutants check had
  three survivors (the limits are met at 28 of 30 and 19 of 20). Survivor
  26 held bit 13 of `SWEEP_INTERVAL` at 0, which no test wrote as 1: the
  registers run now also writes the inverse of its first pattern (commit
  ef2fde2), and CI's mutants check of that commit no longer lists it (29
  of 30). Survivor 29 holds a term of the tracker loop's `beyond_mark` at
  1, which feeds the hole-then-received detection; the window case that
  exposes it has not been worked out, and no better test has been written
  yet. Survivor 107 takes reset out of the hold queue's tick-counter
  clear, leaving only the initialization pass; by reasoning it is
  equivalent, since that pass clears the counter after every reset, but
  this is not proved.
* CI takes 37 to 59 minutes against an aim of 20. Its timing-driven global
  placement alone takes 32 to 42 minutes on about one core (routability
  mode, 1,549 of its 1,936 iterations), so more threads in the flow lane
  cannot shorten it, and the function checks already run beside it.
* Full-load power is up on this layout: the idle-power check's cells draw
  51.569 mW in the workload run (27.614 mW on dcd9a84's layout) and
  sign-off's power figure is 116.0 mW (96.9 mW). The rise is all clock
  power. The third clock structure's `clkbuf_16` levels sit between the
  unit gates and the leaf gate clones, so they switch every cycle under
  load (31.7 against 13.7 mW), and its 5,602 gate latches draw 9.4 mW
  (3.5 mW for 2,009). Idle power did not move, so the idle ratio of 7.6%
  comes from the larger full-load figure (runs record Idle power, section
  Full load on the third structure).
* Setup has 0.238 ns of margin at the slow corner and hold 0.052 ns at the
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
5, Icarus Verilog 13, KLayout and GNU Make. `make model` also needs Debian's
`rumur`, which it installs when missing.

## Use

```
make ci          # the test command: lock, design, bench, coverage and mutants; the change order's bench; the flow through placement, the floorplan check, the early sign-off run
make bench       # the testbench runs on the RTL
make model       # the Murphi models (outside CI, about four minutes)
make signoff     # every stage to GDS with the closure and repair stages, the layout picture, the sign-off run and the own checks, then the change order's layout, sign-off run and own checks
make eco-bench   # the change order's patched bench
make eco         # the change order's layout on the layout of record
make handoff     # GDS, LEF, netlist, SDC, and SPEF and Liberty at each corner, for the layout of record (build/handoff) and the change order (build/handoff-eco)
make clock-grt   # clock-tree figures and stage table on the global-route parasitics
```

`make signoff-run SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a
change that moves the figures.
