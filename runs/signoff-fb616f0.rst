Third full sign-off run, on the routed base of fb616f0
======================================================

The frozen RTL (fb616f0) was taken from synthesis to the routed base with
the flow of 83c6891 (one leaf ``clkbuf_16`` behind every leaf gate, reset
hold repair, no antenna round after detailed routing, since the closure
stage routes every net again). ``signoff run signoff/kimberlite.toml -D
variant=base -j 5`` judged that base in 25 minutes::

  SIGNOFF FAIL kimberlite (not signed off): 24 passed; failed: rtl, clocks; open: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The two failures are stale pending rows only: rtl and the clocks check now
pass, and the run asked for their rows to be removed::

  FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row kimberlite:rtl:*: remove the row
          note: not a full proof: 5 of 40734 compare points rest on 20000 random cycles (u_tracker.stat_event_count[2], ...)

So the packed arrays of fb616f0 settle the register pairing, and the leaf
buffers bring the clock-pin slew at the typical corner to 140 ps (limit
150). Its figures: 46,897 synthesized cells, cell area 0.846 mm2, 4.51 m of
signal wire, 100.8 mW on the workload, lines 99.84% and branches 98.14%,
mutants 96.7% and 95%, static drop 0.043%, port skew 0.471 ns.

========================  ==========  ==========  ==========
func, extracted           ss          tt          ff
========================  ==========  ==========  ==========
setup slack (ns)          -0.507      +3.134      +4.260
hold slack (ns)           +0.139      +0.092      +0.070
========================  ==========  ==========  ==========

Shift mode has the same hold figures and met setup at every corner.

What is left open on this base:

* slack: -0.507 ns at the slow corner, ``u_deframer/input_channel[1]`` to
  the channel table's written gate (``u_written_gate``), whose enable is the
  accepted byte behind the frame-state lookup; 2 of 30,844 endpoints.
* antenna: 146 nets, since the base has no antenna round after detailed
  routing.
* electrical: 100 pins over the 1.0 ns slew limit at the slow corner (worst
  1.196 ns in the channel table).
* The own clock-tree check (``build/own-base``) at the slow corner: core
  clock insertion 4.951 ns (latest ``u_deframer/update_channel[6]``), skew
  1.211 ns; the AXI clock 3.874 ns, skew 0.153 ns. The typical and fast
  corners pass (core skew 0.580 and 0.332 ns). Port registers stay within
  0.201 ns of the mean.

* The own idle-power check: idle 5.004 mW against 32.140 mW at full load,
  15.6% (limit 15%), where the 8cfb739 base had 14.1%. The difference is the
  clkbuf_16 behind every leaf gate and stand-in, about 0.3 mW in idle on the
  always-running branch.

The closure stage (rebalance on extracted arrivals, SRAM-input buffers,
repair, a new global and detailed route, two antenna rounds) answers the
last three; its run record is Closure.
