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

The layout figures come from the routed database of commit e58ff56 (runs
records Clock tree, Routing and First full sign-off run), the placed timing
of the present RTL from commit 30d761d (a CI run in a clean clone), its
idle-power figures from commit c6fdbfd (runs record Idle power), and the bench,
coverage and mutant figures from commit 5ac157a. The present RTL has not
been routed yet, and nothing is signed off.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | e58ff56: +0.003 ns after the tree and repair, -0.339 ns at sign-off with extracted parasitics (tracker loop); present RTL (30d761d, CI clone) placed: -0.585 ns, TNS -1.27 ns (hold queue release path), tracker loop -0.153 ns | open |
| AXI clock | 24.0 ns, synchronous | placed +7.6 ns | open (sign-off timing not run) |
| scan shift | 40.0 ns | e58ff56 placed +15.7 ns slow, +17.5 ns fast | open (sign-off timing not run) |
| hold | 50 ps uncertainty, fast corner too | e58ff56 after the tree: +0.100 ns func, +0.031 ns shift at the fast corner | open (sign-off timing not run) |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles to the transfer edge | met (bench, workload run) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (bench, workload run) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.28 x 2214.08 um, aspect 1.198 (b811ad1) | met (floorplan check) |
| clock skew, insertion | 0.6 ns, 3.5 ns | core clock 0.744 ns skew, 3.00 ns insertion; AXI clock 0.112 ns, 2.67 ns; means 5 ps apart (e58ff56, slow corner) | skew open |
| routing, DRC, LVS | no violation, met1 to met4 | 0 router violations, DRC and LVS clean; 17 nets over the antenna ratio (e58ff56 sign-off run) | antennas open |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.07% VDD, 0.04% VSS, fed over all 81 met5 pins of each rail (e58ff56 sign-off run); the top's feed points are not yet given | met as measured, weak figure |
| idle power | at most 15% of full load | 13.1% (1.24 against 9.43 mW, c6fdbfd placed, estimated parasitics, no clock tree); was 62.3% before the branch gates | open until measured on the routed layout |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,798 synthesized with RULES = 12 (b811ad1) | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 8 runs pass; 99.8% lines, 98.1% branches (3f503e1); 26 of 30 and 20 of 20 mutants | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

## Status

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run (SIGNOFF PARTIAL, no failure),
which CI runs; a first routed database and GDS (commit e58ff56).

Open:

* The whole `signoff` run on the e58ff56 layout ended SIGNOFF FAIL with 23
  checks passed, among them bench and gatesim on the routed netlist, equiv,
  crossings, lvs, drc, ir (0.07%, fed over every met5 pin) and the goals.
  It failed structure (now allowed with reasons), antenna (17 nets),
  electrical (slow-corner slew on 1,344 pins, SRAM read-data load), slack
  (func setup -0.339 ns in the tracker loop), clocks (port-register skew
  0.640 ns against 0.5), rtl (rule configuration registers and one response
  bit differ in the random runs, cause not yet traced) and record (no
  figures recorded yet). See the runs record First full sign-off run; each
  miss is listed in signoff/pending.
* Core clock skew 0.744 ns against 0.6 ns (the LFSR's and the tracker's
  large branches against small branches near the root), and 17 nets over
  the antenna ratio. Both are listed in signoff/pending.
* The tracker's window loop met 12.0 ns only after repair on the e58ff56
  layout; the plan keeps 0.6 ns of loop slack and 1.5 ns on its keep select
  on the routed base. The present RTL's placed worst path is the hold
  queue's release path, -0.585 ns before repair (30d761d).
* Idle power is 13.1% of full load at placement, before the clock tree,
  which adds to both runs: the margin is thin until the routed measurement.
* The RTL has changed since the routed run (branch gates), so the layout must
  be rebuilt; RTL freeze is not declared.
* Four mutants of the draw over all modules survive, within the bars: terms
  of the tracker loop's window masks (`kml_tracker_loop.sv` lines 69 and 91,
  in `in_window_next` and `slide_next`), which no port showed in dense tests
  of every ring position and which may duplicate the other way the loop
  finds that E passed the mark. In the control draw the hold queue's
  tick-counter reset was set aside by the tool's rule; the initialization
  pass restarts that counter, so no port shows it.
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
