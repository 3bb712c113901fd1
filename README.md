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
the four-state check could not run (commit 9446a6b, same logic). The layout
of record is the repair layout of commit dcd9a84: the routed base of 757dc97
(RTL of 9446a6b, clock tree of 757dc97), the closure stage and the repair
stage of dcd9a84 on it. The figures below come from the seventh whole
sign-off run on it (`make signoff SIGNOFF_FLAGS=--record` on a checkout of
dcd9a84, runs record Closure, section The seventh whole sign-off run), which
ended `SIGNOFF PASS kimberlite: 29 passed`, and from the own checks of the
same `make signoff`, of which the clock-tree check fails. The picture shows
that layout.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | +0.015 ns at sign-off (the channel table's written-gate enable); typical +3.096 ns, fast +4.236 ns | met |
| AXI clock | 24.0 ns, synchronous | met at every corner | met |
| scan shift | 40.0 ns | setup met at every corner (+9.816 ns slow) | met |
| hold | 50 ps uncertainty, fast corner too | +0.044 ns worst (fast corner, func and shift) | met |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles | met (sign-off goals) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (sign-off goals) |
| outline | die area 5,960,000 to 5,990,000 um2, fixed at RTL freeze | die 2673.98 x 2235.84 um, 5,978,591 um2 (now set as numbers in the floorplan settings; figure of the change order's sign-off run) | met |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.74 x 2214.08 um, aspect 1.199 | met (floorplan check) |
| clock skew | 0.6 ns | core clock 0.670 ns at the slow corner (one leaf, D1's read clock, at 4.018 ns; the rest within 0.564 ns), 0.371 typical, 0.221 fast; AXI 0.076 (own check, extracted) | open |
| clock insertion | 3.5 ns | core clock 4.018 ns at the slow corner (mean 3.607), 2.212 typical, 1.432 fast; AXI 3.730 slow (own check, extracted) | open |
| clock means, port registers | within 0.6 ns; 0.4 ns of the mean | means 0.096 ns apart; port registers within 0.306 ns (own check, slow corner); sign-off port skew 0.204 ns | met |
| clock pin slew | 150 ps at the typical corner | 144.57 ps | met |
| routing, DRC, LVS | no violation, met1 to met4 | router check and DRC clean, LVS passes, no net over the antenna ratio | met |
| slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.722 ns at the slow corner (an SRAM address) | met |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.041%, fed over every met5 pin of each rail; the top's feed points are not yet given | met as measured, weak figure |
| idle power | at most 15% of full load | 14.5% (3.998 against 27.614 mW, extracted, typical corner) | met |
| four-state simulation | no control output unknown after reset | passes (Icarus 13) | met |
| scan shift simulation | every chain | 8 chains, 13,424 flops, pass | met |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,858 synthesized with RULES = 12 | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 8 runs pass on the RTL and on the routed netlist; 99.84% lines, 98.14% branches; mutants 93.3% and 95% | met |
| RTL against the layout | equivalence and register pairing | equiv and rtl pass | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

The change order (CONTROL[1], `discard_beyond`) is delivered as patches in
`eco/` and as a layout ECO on the layout of record (`make eco`, runs record
Change order layout). Its figures come from the ECO script of commit
b677165, which places the change's beyond-window gate beside the loop net
that it taps, on the repair layout of dcd9a84, and its own sign-off run
(`signoff/kimberlite_eco.toml`, the same limits, `signoff run
signoff/kimberlite_eco.toml -j 8 --record` on a checkout of 07891cd, figures
in runs/signoff.csv under `kimberlite_eco`), which ended `SIGNOFF PASS
kimberlite_eco: 30 passed`:

| target | specification | measured | status |
|---|---|---|---|
| function | the changed RTL | the patched bench passes its runs on the RTL and the layout netlist; equiv proves all registers against the patched RTL's netlist | met |
| size | at most 150 cells added, at most 2% of instances moved | 37 cells added (33 for the change, 4 slew buffers), 1 replaced, no cell of the base moved | met (frozen check and goals) |
| clock tree and scan | tree frozen; the flop on CONTROL's clock leaf and an existing chain | frozen check passes with the one new sink | met |
| timing | as the base | setup +0.015 ns (the base's own worst path); the tracker loop's worst +0.06 ns and the tapped path +0.21 ns (+0.26 ns in the base; own query with the run's parasitics and 5% derates); hold +0.044 ns; no slew or capacitance miss | met |
| layout | as the base | routing clean, no antenna miss, LVS passes, DRC clean | met |
| own checks | as the base | `make eco-own-checks`: four-state simulation of the patched RTL and scan shift through every chain pass; idle power 14.5% of full load (3.998 against 27.615 mW); the clock-tree check fails as the base's (4.018 ns, skew 0.669 ns) | clock tree open |

CI (`.ci/run`) passed on a clean clone of commit b9f13c0 in 43 minutes
(`ci: 3 passed, 0 failed`), and on 508535c in 37 minutes on an idle machine.
The commits since b9f13c0 change only the records.

## Status

Signed off: the block `kimberlite`, on the repair layout of commit dcd9a84
(`SIGNOFF PASS kimberlite: 29 passed`, seventh whole sign-off run), and the
change order on that layout (`SIGNOFF PASS kimberlite_eco: 30 passed`).

Hand-off views of both revisions (GDS, abstract LEF, netlist, SDC by mode,
and SPEF and Liberty at each corner, each corner in a session of its own)
were written from the layout of record and its change-order layout with
the recipe of `make handoff` (`handoff_views` in the flow's make file), run
by hand on a copy of that build, since `make handoff` on this commit would
first rebuild the layout with this commit's flow. Every corner's session
reported its views written.

The flow of this commit is not the one that made the layout of record. It
builds a third clock structure: the second structure's tree (unit gates
beside the clock pin, leaf gates that drive their sinks directly), routed
by a resistance-aware global router so that its top wires stay on met3 and
met4, with the free branch's buffers left at `clkbuf_16`, the AXI root
delay stopped within 0.3 ns below the core clock's mean, and the repair
stage in two passes. It keeps 0.6 ns of setup margin on the tracker loop in
its repairs and fixes the outline as numbers. No layout of this flow has
passed sign-off yet (runs record Clock tree, section Third structure).
`make signoff` on this commit builds it, not the layout of record, and on
the release build it stopped in the repair stage (runs record Release
run).

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run, which CI runs; the closure stage
with sign-off's extraction and the repair stage on its routing; setup, hold,
slew, capacitance and antennas at sign-off; routing, DRC and LVS clean; the
floorplan, four-state, scan shift and idle-power own checks; the change
order's RTL, bench and document patches and its layout ECO, signed off.

Open:

* Clock insertion and skew. On the layout of record the core clock reaches
  its latest sink 4.018 ns after the pin at the slow corner (limit 3.5 ns,
  mean 3.607 ns) with 0.670 ns of skew (limit 0.6 ns), own check. The
  second structure (unit gates beside the pin) routed to 4.039 ns and
  1.100 ns of skew and failed sign-off's clocks and electrical checks. Its
  routed top wires ran up to 925 um on met2 and 449 um on met1, where the
  global router had put them. The third structure keeps them on met3 and
  met4 with resistance-aware routing. At global route of the release build
  the core clock reads 3.576 ns latest and 0.450 ns of skew, AXI 3.380 ns.
  A development layout on the same placement (25ab755's closure, two
  repair passes) passed every sign-off check but the comparison with the
  recorded figures, and its own check fails only the core clock's
  insertion at the slow corner: 3.660 ns, with 0.567 ns of skew and every
  typical and fast figure met. The far units' paths take about 3.35 ns with
  no delay stage, so this structure has no room under 3.5 ns once routed.
  Three structures miss the insertion limit (runs record Clock tree).
* The tracker loop keeps +0.07 ns of setup in the base of record, not the
  0.6 ns that the plan keeps for the change order (review table R7). The
  closure and repair stages hold that margin as a setup target on the
  window update registers. On the development repair layout of the third
  structure (25ab755's closure, two repair passes) the loop keeps
  +0.694 ns, which is not signed off.
* Release 1.0 has not been made. A release run started from a clean
  checkout of 508535c with an empty build folder and reached its routed
  base. Its closure stage then crashed OpenROAD (SIGSEGV in the global
  router's net removal inside `remove_buffers`), and with the closure's
  second rebalance changed to add stages only, detailed routing stopped on
  congested guides (DRT-0352). With that rebalance removed (commit abec265)
  the same build, continued from its routed base, closed at -0.595 ns of
  setup with 94 slew misses, and the repair stage's antenna round stopped on
  congested guides as well. The run judged neither revision, and neither
  `make handoff` for it nor `signoff run --release` has run (runs record
  Release run).
* CI takes 37 to 43 minutes (clean clones of 508535c and b9f13c0) against an aim of 20. Its
  timing-driven global placement alone takes 30 minutes and runs on about
  one core (122% CPU), so more threads in the flow lane cannot shorten it,
  and the function checks already run beside it.
* Setup at the slow corner has 15 ps of margin (the channel table's written
  gate), the typical corner's clock pin slew 144.57 ps against 150 ps, and
  idle power 14.5% against 15%: all met, none with much to spare.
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
