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
