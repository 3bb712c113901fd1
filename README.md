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
99dd0bc on the repair layout of dcd9a84 and its own sign-off run
(`signoff/kimberlite_eco.toml`, the same limits, `make eco-signoff
SIGNOFF_FLAGS=--record`, figures in runs/signoff.csv under
`kimberlite_eco`), which ended `SIGNOFF FAIL kimberlite_eco (not signed off):
29 passed; failed: slack`:

| target | specification | measured | status |
|---|---|---|---|
| function | the changed RTL | the patched bench passes its nine runs, on the RTL and the layout netlist; equiv proves all registers against the patched RTL's netlist | met |
| size | at most 150 cells added, at most 2% of instances moved | 36 cells added (33 for the change, 3 slew buffers), 1 replaced, no cell of the base moved | met (frozen check and goals) |
| clock tree and scan | tree frozen; the flop on CONTROL's clock leaf and an existing chain | frozen check passes with the one new sink; the flop follows inject_enable in its chain, and the scan-shift check passes on all 13,425 flops | met |
| timing | as the base | setup -0.005 ns on one endpoint, a tracker loop path of the base (loop_sequence[16] to update_window[71], +0.259 ns in the base) whose net the change's beyond-window gate now loads; hold +0.044 ns; no slew or capacitance miss; clock insertion 4.018 ns and skew 0.670 ns at the slow corner, as the base (own check) | setup open by 5 ps |
| layout | as the base | routing clean, no antenna miss, LVS passes, DRC clean | met |

CI (`.ci/run`) passed on a clean clone of commit dcd9a84 (36 minutes). The
commits after it change the change order's ECO script and the records.

## Status

Signed off: the block `kimberlite`, on the repair layout of commit dcd9a84
(`SIGNOFF PASS kimberlite: 29 passed`, seventh whole sign-off run).

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run, which CI runs; own clock trees
with cloned leaf gates; the closure stage with sign-off's extraction and the
repair stage on its routing (one set of shared procedures); setup, hold,
slew, capacitance and antennas at sign-off; routing, DRC and LVS clean; the
own checks run by `make signoff`, of which the floorplan, four-state, scan
shift and idle-power checks pass; the hand-off views (`make handoff`); the
change order's RTL, bench and document patches, whose bench passes in CI,
and its layout ECO but for 5 ps of setup.

Open:

* Clock insertion at the slow corner is 4.018 ns against 3.5 ns (mean
  3.607 ns), and the core clock's skew 0.670 ns against 0.6 ns (own check).
  The skew is one leaf, D1's read clock, which the closure's new route made
  about 0.4 ns later than the closure's balance saw; the rest lie within
  0.564 ns. A post-route step that removes its delay stage stopped in the
  incremental global route (GRT-0703) and is not in the flow. The insertion
  needs a shallower tree: the root stage, the unit gate, two or three
  distribution levels, the leaf gate and its buffer (runs record Clock
  tree).
* Setup at the slow corner has 15 ps of margin (the channel table's written
  gate), the typical corner's clock pin slew 144.57 ps against 150 ps, and
  idle power 14.5% against 15%: all met, none with much to spare.
* The cell count is a third above the statement of work's estimate, mostly
  the 256-entry channel table in flip-flops that the plan calls for.
* The change order's layout misses setup by 5 ps on one endpoint (runs
  record Change order layout): a tracker loop net that its beyond-window
  gate loads from 160 um away (the path lost 0.26 ns). Its first run on this
  base, without the slew step, met setup by 0.9 ps and broke the slew limit
  on 8 pins; with the slew step, which cleared those, the worst is 6 ps
  lower.
* The change order's own checks ran the scan shift and the clock tree, but
  not idle power or the four-state simulation of the patched RTL.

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
make handoff     # GDS, LEF, netlist, SDC, and SPEF and Liberty at each corner of the layout of record
```

`make signoff-run SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a
change that moves the figures.
