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
whole sign-off run on the routed base of commit 8cfb739 (runs record Second
full sign-off run, on the routed base of 8cfb739), whose RTL differs from the
frozen RTL in two clock-gate enables and two array declarations, and from
the own checks on that layout. The bench, coverage and mutant figures come
from the same run. Nothing is signed off.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | -0.958 ns at sign-off (8cfb739 base), the deframer's branch-gate enable, fixed in the RTL since; every other path met | open |
| AXI clock | 24.0 ns, synchronous | met at sign-off, every corner (8cfb739 base) | met |
| scan shift | 40.0 ns | setup met; hold -0.020 ns at the fast corner, aresetn into its synchronizer (8cfb739 base), repaired by the flow SDC since | open |
| hold | 50 ps uncertainty, fast corner too | func met; shift as above (8cfb739 base) | open |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles | met (sign-off goals) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (sign-off goals) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.28 x 2214.08 um, aspect 1.198 (b811ad1) | met (floorplan check) |
| clock skew | 0.6 ns | core clock 0.867 ns at the slow corner, 0.429 typical, 0.253 fast; AXI 0.161 (8cfb739 base, extracted) | open |
| clock insertion | 3.5 ns | core clock 4.404 ns at the slow corner, 2.351 typical, 1.506 fast; AXI 3.699 slow (8cfb739 base, extracted) | open |
| clock means, port registers | within 0.6 ns; 0.4 ns of the mean | means 0.197 ns apart; port registers within 0.253 ns (8cfb739 base, slow corner) | met |
| clock pin slew | 150 ps at the typical corner | 316 ps on 8,421 pins (8cfb739 base); every leaf drives its sinks through a clkbuf_16 since | open |
| routing, DRC, LVS | no violation, met1 to met4 | DRC and LVS clean, 0 router violations; 3 nets over the antenna ratio at SRAM inputs (8cfb739 base) | antennas open |
| slew, capacitance | Liberty and SDC limits | 50 pins over the 1.0 ns slew limit at the slow corner, worst 1.133 ns (8cfb739 base) | open |
| static IR drop | 3% per rail, 4 mW per SRAM | passed (8cfb739 base), fed over every met5 pin of each rail; the top's feed points are not yet given | met as measured, weak figure |
| idle power | at most 15% of full load | 14.1% (4.66 against 33.14 mW, 8cfb739 base, extracted parasitics, typical corner) | met |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 47,024 synthesized with RULES = 12 (8cfb739) | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 8 runs pass on the RTL and on the routed netlist; coverage and mutants pass (8cfb739 run); the four survivors of the first run are now caught | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

## Status

Closed: the RTL at full size with its bench, coverage and mutants (RTL
freeze at fb616f0); the Murphi models; constraints by mode; the flow through
placement with the floorplan check and the early sign-off run, which CI runs;
own clock trees with cloned leaf gates; routed layouts and GDS; a whole
sign-off run on the routed layout that passed 24 checks, among them equiv,
crossings, gatesim, lvs, drc and the goals; the own checks run by `make
signoff`; idle power within its limit.

Open:

* The last sign-off run (8cfb739 base) ended SIGNOFF FAIL: slack (the
  deframer gate enable, -0.958 ns, and reset hold in shift mode, -0.020 ns),
  clocks (clock-pin slew at the typical corner), antenna (3 SRAM-input
  nets), electrical (50 pins over the slew limit), rtl (register pairing,
  traced to two unpacked arrays that synthesis made memories, fixed in
  fb616f0) and record. Each has a fix in the flow or RTL since, which a run
  on a layout of the frozen RTL has to confirm. Every miss is in
  signoff/pending.
* Clock insertion is 4.40 ns at the slow corner against 3.5 ns, and the
  core clock's skew there is 0.87 ns against 0.6 ns. The tree has two root
  stages, the unit gate, two or three distribution levels, the leaf gate and
  its buffer; the unit gates at the root are what keeps idle power at 14.1%.
  The closure stage rebalances the leaves on extracted arrivals, which that
  run did not have yet.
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
