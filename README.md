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

RTL freeze is declared at commit fb616f0: later RTL changes need a reason
from a report, a review or a failing test. The layout figures come from the
whole sign-off run on the routed base of the frozen RTL (runs record Third
full sign-off run, on the routed base of fb616f0), made with the flow of
83c6891, and from the own checks on that layout. The closure stage, which
repairs that base with extracted parasitics, produced a layout that the
fourth and fifth whole runs judged (runs record Closure): better in setup
and antennas, but with met3 minimum-area violations from its own route, so
the base stays the layout of record. The picture shows the routed base of
fb616f0. Nothing is signed off.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | -0.507 ns at sign-off on 2 of 30,844 endpoints, the channel table's written-gate enable behind the frame-state lookup; typical +3.134 ns, fast +4.260 ns | open |
| AXI clock | 24.0 ns, synchronous | met at every corner | met |
| scan shift | 40.0 ns | setup met at every corner | met |
| hold | 50 ps uncertainty, fast corner too | +0.070 ns worst, func and shift (fast corner) | met |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles | met (sign-off goals) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (sign-off goals) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.28 x 2214.08 um, aspect 1.198 (b811ad1) | met (floorplan check) |
| clock skew | 0.6 ns | core clock 1.211 ns at the slow corner, 0.580 typical, 0.332 fast; AXI 0.153 (own check, extracted) | open |
| clock insertion | 3.5 ns | core clock 4.951 ns at the slow corner, 2.643 typical, 1.680 fast; AXI 3.874 slow (own check, extracted) | open |
| clock means, port registers | within 0.6 ns; 0.4 ns of the mean | means 0.220 ns apart; port registers within 0.201 ns (own check, slow corner); sign-off port skew 0.471 ns (limit 0.5) | met |
| clock pin slew | 150 ps at the typical corner | 140 ps | met |
| routing, DRC, LVS | no violation, met1 to met4 | DRC and LVS clean, 0 router violations; 146 nets over the antenna ratio (the base has no antenna round after detailed routing) | antennas open |
| slew, capacitance | Liberty and SDC limits | 100 pins over the 1.0 ns slew limit at the slow corner, worst 1.196 ns | open |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.043%, fed over every met5 pin of each rail; the top's feed points are not yet given | met as measured, weak figure |
| idle power | at most 15% of full load | 15.6% (5.00 against 32.14 mW, extracted parasitics, typical corner); 14.1% on the routed base of 8cfb739, before the leaf clkbuf_16 | open |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,897 synthesized with RULES = 12 | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 8 runs pass on the RTL and on the routed netlist; 99.84% lines, 98.14% branches; mutants 96.7% and 95% | met |
| RTL against the layout | equivalence and register pairing | equiv and rtl pass (5 of 40,734 points rest on 20,000 random cycles) | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

CI (`.ci/run`) passed on a clean clone of commit 83c6891; the commits after
it change the closure stage, the clock-leaf query, the own checks' list, the
records and the docs.

## Status

Closed: the RTL at full size with its bench, coverage and mutants, frozen at
fb616f0; the Murphi models; constraints by mode; the flow through placement
with the floorplan check and the early sign-off run, which CI runs; own
clock trees with cloned leaf gates; routed layouts and GDS; a whole sign-off
run on the routed base of the frozen RTL that passed 24 checks, among them
equiv, rtl, crossings, gatesim, clocks, lvs, drc and the goals; the own
checks run by `make signoff`.

Open:

* The sign-off run on the fb616f0 base ended SIGNOFF FAIL, its two failures
  being stale pending rows (since removed). Open in it: slack (-0.507 ns on
  the channel table's written gate), antenna (146 nets), electrical (100
  pins over the slew limit) and record.
* The closure stage (flow/closure.tcl) on that base, in its second run,
  gave setup -0.330 ns (5 endpoints into D1's read address), 1 antenna net,
  hold, taps and LVS clean, but 2,054 met3 minimum-area and 4 met1 width
  violations from its own detailed route, and 132 pins over the slew limit
  on nets with many antenna diodes (fifth sign-off run, 22 checks passed;
  runs record Closure). The configuration judges this closure variant by
  default, runs/signoff.csv holds its figures, and signoff/pending lists
  each of its misses with its figure.
* Own checks on the closure layout: the floorplan check and the scan shift
  through all eight chains pass; the clock-tree check fails at the slow
  corner (below); the four-state simulation cannot run, since Icarus 13
  cannot elaborate the frozen RTL's packed write-enable array
  (`kml_injector.sv` line 172), a reason for an RTL change after freeze.
* Clock insertion is 4.95 ns at the slow corner against 3.5 ns, and the core
  clock's skew there is 1.21 ns against 0.6 ns (4.82 and 1.09 ns on the
  closure layout); the tree stage's balance,
  which rests on estimates, does not hold once routed. The tree carries two
  root stages, the unit gate, two or three distribution levels, the leaf
  gate and its buffer. The closure stage rebalances the leaves on extracted
  arrivals.
* Idle power is 15.6% of full load against 15%. It was 14.1% on the 8cfb739
  base; the clkbuf_16 that now follows every leaf gate and stand-in, which
  the clock-pin slew limit at the typical corner needed, adds about 0.3 mW in
  idle on the always-running branch (SRAM clock pins, free registers, the
  input stage). Leaf buffers sized by their load are the next step.
* The cell count is a third above the statement of work's estimate, mostly
  the 256-entry channel table in flip-flops that the plan calls for.
* The change order has not been started.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `kimberlite` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the reorder tracker |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | OpenROAD-flow-scripts settings and the team's Tcl hooks, the clock trees and the closure stage |
| `scripts/` | run-time SRAM views, the floorplan check and the own sign-off scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run table, run records, layout pictures |

## Tools

The build needs `signoff` (the sign-off command, 1.6 or later),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the sky130A
PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` (`$PDK_ROOT`), Verilator
5, Icarus Verilog 13, KLayout and GNU Make. `make model` also needs Debian's
`rumur`, which it installs when missing.

## Use

```
make ci          # the test command: lock, design, bench, coverage and mutants; the flow through placement, the floorplan check, the early sign-off run
make bench       # the testbench runs on the RTL
make model       # the Murphi models (outside CI, about four minutes)
make signoff     # every stage to GDS with the closure stage, the layout picture, the sign-off run and the own checks
```

`make signoff-run SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a
change that moves the figures.
