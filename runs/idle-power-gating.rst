Idle power: clock gates near the root
=====================================

The first idle-power measurement (runs record Own checks) ran the bench's
idle and workload windows on the placed netlist of commit de343c3, with
parasitics estimated from placement and the SRAMs left out::

  idle 8.147 mW, full load 13.081 mW, ratio 62.3% (limit 15%)

Two causes stood out in the per-instance power. Each of the 959 leaf clock
gates (768 of them in the channel table, three per entry) sat directly on
the root clock, so the gates and the buffers feeding them switched every
cycle with the links idle, about 3.0 mW. And the channel table's wide read
(bundle, format, FCS select, upper sequence bits) was selected by the edge-0
channel register, which changes every cycle as idle flags go past, about
3.9 mW with its select buffer tree.

The fix follows the plan's clock-gating rule. Each unit's branch now has a
gate near the root (channel table, deframer pipeline, injector rules and
LFSR, hold queue, verdict queue, tracker, statistics, register file), and
the unit's leaf gates and registers sit behind it. A branch gate opens for
its unit's own activity: a byte accepted, a descriptor or update in flight,
a register access, initialization or reset. Only the input stage, the
sweep's interval counter, the hold queue's tick counter, the reset
synchronizers and the AXI side stay on the free clock. The input stage now
looks up only the enable bit and the 2-bit frame state; the rest of the
entry is read by the read-stage channel and registered at edge 2, which
keeps the 7-cycle verdict latency.

Clock edges at gate outputs per cycle, from an RTL trace of the idle window
(20,000 cycles):

============  ===========  ==========  ==============
unit          idle before  idle after  workload after
============  ===========  ==========  ==============
deframer      775          3           382
injector      81           4           5.7
statistics    81           1           4.3
tracker       11           1.02        1.4
regfile       8            1           1.0
============  ===========  ==========  ==============

Power on the placed netlist of the new RTL (commit c6fdbfd,
same method as before):

==============  ==========  ===============  =========
netlist         idle (mW)   full load (mW)   ratio
==============  ==========  ===============  =========
de343c3         8.147       13.081           62.3%
c6fdbfd         1.238       9.430            13.1%
==============  ==========  ===============  =========

These figures rest on placement parasitics, typical-only SRAM views and no
clock tree. The tree adds the same trunk power to both runs, so the ratio
will rise on the routed layout, and the margin is thin. Placed timing of the
new RTL at the slow corner, func, ideal clocks: WNS -0.579 ns in the hold
queue's release path (unchanged logic, now placed differently), the tracker
loop +0.193 ns, and the tightest branch-gate enable (the channel table's)
+0.848 ns. Not run: the tree, routing and the idle-power check on the final
layout.

On the routed base of 8cfb739, with the own clock trees (unit gates at the
root point) and the sign-off run's extracted parasitics at the typical
corner, the own idle-power check measured 4.659 mW in idle against 33.139 mW
at full load, 14.1% (runs record Own sign-off checks). The tree's clock
power is in both runs now, and the margin to 15% is 0.9 points.

The closure of commit f2e25b2 sizes the free clock branch's ``clkbuf_16``
to their extracted load (runs records Clock tree and Closure). On the
repair layout of dcd9a84, with the seventh whole sign-off run's parasitics
at the typical corner, the own check measured::

  run                   window (ns)   cells (mW)   SRAMs (mW)
  idle                175746-415746        3.998       34.889
  workload             52434-656754       27.614       34.889
  idle-power: idle at 14.5% of full load, limit 15%

against 4.63 and 28.20 mW (16.4%) on the 757dc97 closure.

Full load on the third structure
--------------------------------

On the layout of record of the flow of 1274d79 the workload run's cells
draw 51.569 mW, against 27.614 mW on dcd9a84's layout, while idle stays at
3.943 mW (3.998 mW). The power report's groups put the whole rise in the
clock group (18.3 to 42.3 mW). Sequential and combinational power did not
change (1.38 and 7.94 mW). Summed by master from the same workload trace
and the same sign-off parasitics at the typical corner
(``scripts/idle_power/power_by_master.tcl``, run by hand on both layouts)::

  master          dcd9a84 cells   mW       1274d79 cells   mW
  sdlclkp_4             2009     3.468           5602     9.371
  clkbuf_16             2720    13.658           1761    31.656
  clkbuf_4               160     0.528            153     0.280
  clkbuf_1              1164     0.378            980     0.972
  other clock cells      300     0.455            261     0.035
  total                         18.487                   42.314

On dcd9a84's tree each leaf gate drove its registers through a
``clkbuf_16``, so a leaf buffer switched only in cycles that opened its
gate. The third structure puts each unit's ``clkbuf_16`` levels between
the unit gate and gate clones that drive their sinks directly, so under
load, with the unit gates open, those buffers switch every cycle. Each
draws 18.0 uW against 5.0 uW before, which is 18.0 mW of the rise, and
the 3,593 added gate latches bring 5.9 mW more. In idle the unit gates are
closed, so idle power did not move and the ratio fell from 14.5% to 7.6%
on a larger full-load figure. Sign-off's power figure, which also counts
the SRAMs, rose from 96.9 to 116.0 mW for the same reason.
