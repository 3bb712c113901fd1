Second full sign-off run, on the routed base of 8cfb739
=======================================================

``signoff run signoff/kimberlite.toml -D variant=base -j 6`` judged the
routed base variant built from the RTL of commit 8cfb739 with the flow of
commit 90b6f8a (own clock trees, tree balanced on met3 estimates). The RTL in
the checkout was already 90b6f8a, which changes the deframer's branch gate
enable. The run took 16 minutes and ended::

  SIGNOFF FAIL kimberlite (not signed off): 24 passed; failed: slack, clocks; open: rtl, antenna, electrical, record; not applicable: frozen, rebuilt, levels, faults

Its figures: 47,024 synthesized cells, cell area 0.802 mm2, 4.48 m of signal
wire, 101.4 mW on the workload, setup slack -0.958 ns, hold slack -0.020 ns.

What passed, among others: equiv (with the cloned leaf gates), crossings,
bench and gatesim on the routed netlist, lvs, drc, routing, structure,
mutants (the four survivors of the first run now caught), ir and the goals.

What failed, and what followed:

==========  ============================================================  ====================================
check       report                                                        answer
==========  ============================================================  ====================================
slack       setup func ss -0.958 ns, input_channel[0] to                   fixed in the RTL (90b6f8a)
            u_pipeline_gate/GATE
slack       hold shift ff -0.020 ns, aresetn to u_axi_reset/stage1_n       flow SDC repairs reset hold (a4d9ff6)
clocks      tt clock-pin slew 316 ps (limit 150), 8,421 of 13,428 pins     clkbuf_16 behind each leaf (a4d9ff6)
antenna     3 nets at SRAM inputs over the ratio after four repair rounds  buffer beside the pin in closure
electrical  slow-corner slew: 50 pins up to 1.133 ns, on nets that carry   closure repair after routing
            30 antenna diodes, and on SRAM data inputs
rtl         rule registers of rules 1 to 11 unmatched, s_axi_bresp[1]     being traced
==========  ============================================================  ====================================

The clocks check's port skew passed, so its pending row was removed.

The own clock-tree check on the same layout and the sign-off command's
extracted parasitics (``make clock-tree`` with the base variant) gave, for
the core clock in func mode::

  corner  insertion (earliest to latest)  skew   port registers  clock-tree slew
  ss      3.537 to 4.404 ns               0.867  0.253           0.799
  tt      1.922 to 2.351 ns               0.429  0.135           0.535
  ff      1.253 to 1.506 ns               0.253  -0.099          --

The tree stage's estimate had put the sinks within 0.36 ns. The closure
stage now rebalances the leaves on extracted arrivals.
