First full sign-off run
=======================

``signoff run signoff/kimberlite.toml -j 8`` was started on the routed
database and GDS of commit e58ff56 (runs records Clock tree and Routing).
It ran for 23 minutes on eight cores and ended with::

  SIGNOFF FAIL kimberlite (not signed off): 23 passed; failed: rtl, structure, slack, clocks, electrical, record; open: antenna; not applicable: frozen, rebuilt, levels, faults

The lines below are the tool's own, from its log. Its figures: 46,798
synthesized cells, die 5.978 mm2, core 5.875 mm2, cell area 0.832 mm2,
4.37 m of signal wire, 103.5 mW on the workload with 4 mW in each SRAM,
setup slack -0.339 ns and hold slack +0.031 ns.

What passed: lock, design, size, bench, crossings, placement, equiv,
coverage, grid, gatesim (16 of 16), parasitics, corners, macros, exceptions,
constrained, sdc, power, ir, routing, mutants, lvs (11 of 11), drc (3 of 3)
and goals (1000 fragments per kcycle, 7 cycles from flag to verdict). The drop
was 0.07% on VDD and 0.04% on VSS, fed over all 81 met5 pin shapes of each
rail, which says little until the top's real feed points are given as
power sources.

What failed::

  FAIL  structure    4 of 6 items passed
        fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
        fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wstrb[0] and 3 more
  OPEN  antenna      0 of 1 items passed
        fail nets: 17 nets break an antenna rule
  FAIL  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 1344 pins over; worst u_deframer/_555_/A2 1.833 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_deframer/u_d1/u_macro/dout1[10] 79.23 fF (at most 27.56)
  FAIL  slack        35 of 36 items passed
        fail setup/func/ss_100C_1v60: -0.3388 ns, u_tracker/g_slice_select[0].from_update to u_tracker/update_window[25]; 17 of 29713 endpoints miss
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/ss_100C_1v60/core_clk: 0.64011 ns (at most 0.5); 83 of 135 port registers over
  FAIL  rtl          3 of 6 items passed
        fail outputs: 1 of 107 outputs differ from the RTL: s_axi_bresp[1]
        fail registers: 1786 of 13349 registers' next states differ from the RTL: u_injector.g_rule[1].u_rule.action[0] ...
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for kimberlite: run once with --record, and commit it

Causes and what follows:

* structure: both are as specified (responses are OKAY or SLVERR, registers
  are whole words). They are now allowed in the configuration with their
  reasons.
* antenna: two repair rounds after detailed routing left 17 nets; the
  routing hooks need a third round or jumpers.
* electrical: the flow's repair ran with the flow SDC at both corners but
  did not clear slew at the slow corner on the deframer's high-fanout nets,
  and the SRAM read-data pins drive long wires to their logic. A slow-corner
  repair_design after routing, and buffers at the SRAM outputs, are next.
* slack: the tracker loop, +0.003 ns after the tree's repair, lost 0.34 ns
  to extracted wires. The plan keeps 0.6 ns on this loop; the loop needs
  more margin in the RTL or placement (a region for the loop beside T0-T2).
* clocks: the port registers are not yet balanced to the mean arrival.
* rtl: the random runs found differences in the rule configuration registers
  and one response bit between the layout's netlist and the present RTL.
  The present RTL differs from e58ff56 only by an equivalent rewrite in the
  tracker's zero search, and gatesim (the bench on the same netlist) passed,
  so the cause is not yet known. It is listed as open and must be traced on
  the next layout.

* record: no figures are recorded yet; they will be recorded from the
  first run on the rebuilt layout.

Not applicable: frozen, rebuilt, levels and faults (none is configured).
