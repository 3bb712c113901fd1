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
of record is the closure layout of commit 757dc97's routed base (RTL of
9446a6b, clock tree of 757dc97, closure stage of 95ff943). The figures below
come from the sixth whole sign-off run on it (`make signoff
SIGNOFF_FLAGS=--record`, runs record Closure, section The 757dc97 base) and
from the own checks of the same `make signoff`. The picture shows that
layout. Nothing is signed off.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 12.0 ns, setup uncertainty 0.36 ns | -0.067 ns at sign-off on 3 of 30,756 endpoints, the channel table's written-gate enable; typical +3.006 ns, fast +4.213 ns | open |
| AXI clock | 24.0 ns, synchronous | met at every corner | met |
| scan shift | 40.0 ns | setup met at every corner (+9.565 ns slow) | met |
| hold | 50 ps uncertainty, fast corner too | +0.029 ns worst (fast corner, func and shift) | met |
| flag to verdict, uncontended | at most 8 cycles | 7 cycles | met (sign-off goals) |
| throughput | one fragment per cycle | 1000 fragments per kcycle over 256 back-to-back closes | met (sign-off goals) |
| starting utilization | 46%, aspect 1:1 to 1.5:1 | 46.01%, core 2653.74 x 2214.08 um, aspect 1.199 | met (floorplan check) |
| clock skew | 0.6 ns | core clock 0.615 ns at the slow corner, 0.353 typical, 0.229 fast; AXI 0.090 (own check, extracted); sign-off's clocks check 0.429 ns | open |
| clock insertion | 3.5 ns | core clock 4.129 ns at the slow corner, 2.281 typical, 1.486 fast; AXI 3.735 slow (own check, extracted) | open |
| clock means, port registers | within 0.6 ns; 0.4 ns of the mean | means 0.059 ns apart; port registers within 0.191 ns (own check, slow corner); sign-off port skew 0.231 ns | met |
| clock pin slew | 150 ps at the typical corner | 127 ps | met |
| routing, DRC, LVS | no violation, met1 to met4 | router check and DRC clean, LVS passes; 1 net over the antenna ratio (Q1's din0[21]) | antenna open |
| slew, capacitance | Liberty and SDC limits | 49 pins over the 1.0 ns slew limit at the slow corner, worst 1.428 ns (a register output with antenna diodes); capacitance met | open |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.048%, fed over every met5 pin of each rail; the top's feed points are not yet given | met as measured, weak figure |
| idle power | at most 15% of full load | 16.4% (4.63 against 28.20 mW, extracted, typical corner) | open |
| four-state simulation | no control output unknown after reset | passes (Icarus 13) | met |
| scan shift simulation | every chain | 8 chains, 13,424 flops, pass | met |
| cells | about 35,000 (estimate); the limits allow 105,000 synthesized | 46,858 synthesized with RULES = 12 | above the estimate (runs record Synthesis settings) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 8 runs pass on the RTL and on the routed netlist; 99.84% lines, 98.14% branches; mutants 93.3% and 95% | met |
| RTL against the layout | equivalence and register pairing | equiv and rtl pass | met |
| Murphi models | under five minutes each | tracker rules 35 s, tracker pipeline about 3 min, both pass | met (make model) |

The change order (CONTROL[1], `discard_beyond`) is delivered as patches in
`eco/` and as a layout ECO on the closure layout of record (`make eco`,
runs record Change order layout). Its figures come from the ECO script of
commit 6e38e7d on that layout and its own sign-off run
(`signoff/kimberlite_eco.toml`, the same limits, figures in
runs/signoff.csv under `kimberlite_eco`):

| target | specification | measured | status |
|---|---|---|---|
| function | the changed RTL | the patched bench passes its nine runs, on the RTL and the layout netlist; equiv proves all registers against the patched RTL's netlist | met |
| size | at most 150 cells added, at most 2% of instances moved | 33 cells added, 1 replaced, no cell of the base moved | met (frozen check and goals) |
| clock tree and scan | tree frozen; the flop on CONTROL's clock leaf and an existing chain | frozen check passes with the one new sink; the flop follows inject_enable in its chain, and the scan-shift check passes on all 13,425 flops | met |
| timing | as the base | setup -0.067 ns, the base's own path (the paths that the change touches meet); hold met; 54 pins over the slew limit (the base has 49); clock insertion 4.123 ns at the slow corner (own check) | open, as the base |
| layout | as the base | routing clean, no antenna miss, LVS passes, DRC clean | met |

CI (`.ci/run`) passed on a clean clone of commit 6e38e7d (43 minutes). The
commits after it add the hand-off views target and change the records.

## Status

Closed: the RTL at full size with its bench, coverage and mutants; the
Murphi models; constraints by mode; the flow through placement with the
floorplan check and the early sign-off run, which CI runs; own clock trees
with cloned leaf gates; the closure stage with sign-off's extraction; a
routed layout whose routing, DRC and LVS are clean; a whole sign-off run
that passed 24 checks, among them equiv, rtl, crossings, gatesim, clocks,
lvs, drc and the goals; the own checks run by `make signoff`, of which the
floorplan, four-state and scan-shift checks pass; the hand-off views
(`make handoff`); the change order's RTL,
bench and document patches, whose bench passes in CI, and its layout ECO
(33 cells, no cell of the base moved), which equiv proves against the
patched RTL and which passes the frozen comparison, antennas, routing, LVS
and DRC in its own sign-off run.

Open:

* Setup at the slow corner misses by 0.067 ns on the channel table's
  written-gate enable (3 endpoints). The routed base missed by 1.94 ns on
  the deframer pipeline gate's enable, which the one-stage root made 0.45 ns
  tighter; the closure's sizing recovered it.
* One net over the antenna ratio at an SRAM input, and 49 pins over the slew
  limit, most on channel-table nets with several antenna diodes. Diodes
  added beside SRAM inputs after routing did not change the checker's
  required ratio in the repair stage's rounds (not yet traced). The repair stage (`make repair`), which sizes
  drivers and reroutes only the changed nets, reached -0.020 ns and 38 pins
  but left two SRAM input nets open, so it is not the base of record.
* Clock insertion at the slow corner is 4.129 ns against 3.5 ns and the core
  clock's skew 0.615 ns against 0.6 ns (own check). One root stage, the
  pass-through of single nodes and the closure's rebalance by unit and leaf
  brought them from 4.817 and 1.093 ns (runs record Clock tree). The tree
  still has the unit gate, two or three distribution levels, the leaf gate
  and its clkbuf_16 under the root buffer.
* Idle power is 16.4% of full load against 15%. Idle fell from 5.02 to 4.63
  mW, but full load fell more (32.14 to 28.20 mW) with fewer delay stages.
  The free branch (SRAM clock pins, the input stage, free registers) still
  switches every cycle and carries most of the idle clock power.
* The cell count is a third above the statement of work's estimate, mostly
  the 256-entry channel table in flip-flops that the plan calls for.
* The closure and repair stages carry their own copies of the SRAM antenna
  report parse and the driver sizing; they are to be shared once the repair
  stage works.
* The change order's layout carries the base's setup and slew misses and
  the clock-tree figures; its own checks ran the scan shift (pass) and the
  clock tree (fail, as the base) but not idle power or the four-state
  simulation of the patched RTL.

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
make signoff     # every stage to GDS with the closure stage, the layout picture, the sign-off run and the own checks, then the change order's layout, sign-off run and own checks
make eco-bench   # the change order's patched bench
make eco         # the change order's layout on the closure layout
make handoff     # GDS, LEF, netlist, SDC, and SPEF and Liberty at each corner of the layout of record
```

`make signoff-run SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a
change that moves the figures.
