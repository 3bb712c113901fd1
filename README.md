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

![placement](runs/placement.png)

## Targets and results

Figures come from commit b811ad1 (synthesis, placement and the CI checks,
run in a clean clone) and commit 3f503e1 (bench, coverage and mutants),
unless a row names another run. No routed layout has been signed off yet, so
every layout figure is from placement, with estimated parasitics and ideal
clocks.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | placed WNS -0.562 ns, TNS -2.76 ns (tracker loop), before any post-placement timing repair | open |
| AXI clock | 24.0 ns, synchronous | placed WNS +7.58 ns | open (not routed) |
| scan shift | 40.0 ns | placed WNS +15.9 ns (commit 801c2de) | open (not routed) |
| hold | 50 ps uncertainty, fast corner too | placed +0.555 ns slow, +0.131 ns fast (801c2de), ideal clocks | open |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles to the transfer edge | met (bench, workload run) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (bench, workload run) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.28 x 2214.08 um, aspect 1.198 | met (floorplan check) |
| clock skew, insertion | 0.6 ns, 3.5 ns | 0.744 ns, 3.00 ns at the slow corner after the tree (runs record Clock tree) | open |
| static IR drop | 3% per rail, 4 mW per SRAM | not measured on a routed grid | open |
| idle power | at most 15% of full load | 62% (8.15 against 13.08 mW, placed netlist, estimated parasitics) | open, RTL change in progress |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,798 synthesized with RULES = 12 | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 8 runs pass; 99.8% lines, 98.1% branches; 26 of 30 and 19 of 20 mutants | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

## Status

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run (SIGNOFF PARTIAL, no failure),
which CI runs.

Open:

* Timing of the tracker's window loop after placement (-0.56 ns before
  repair); the plan keeps 0.6 ns of loop slack and 1.5 ns on its keep select
  on the routed base.
* Idle power, 62% of full load against 15%: every leaf clock gate sits on the
  root clock, and the channel table's wide read select moves every cycle in
  idle. Unit-level clock gates and a quieter channel table are being added.
* Clock tree skew (0.744 ns against 0.6 ns), routing, GDS and the whole
  `signoff` run, the own clock-tree and idle-power checks on the final
  layout, and the change order.
* Five mutants survive, within the bars: four terms of the tracker loop's
  window masks (`kml_tracker_loop.sv` lines 69 and 91, in `in_window_next`
  and `slide_next`), which no port showed in dense tests of every ring
  position and which may duplicate the other way the loop finds that E
  passed the mark; and the hold queue's tick-counter reset, which the
  initialization pass makes unobservable at the ports.
* The cell count is a third above the statement of work's estimate, mostly
  the 256-entry channel table in flip-flops that the plan calls for.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `kimberlite` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the reorder tracker |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | OpenROAD-flow-scripts settings and the team's Tcl hooks |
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
make signoff     # every stage to GDS, the sign-off run and the own checks
```
