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

Where the clock power goes under load
-------------------------------------

``scripts/idle_power/power_by_level.tcl`` puts every clock cell of a
database in one tree level, by its name and its place in the tree, and sums
for each level the cells, the load they drive, their outputs' toggle rate
against the clock's own and their power. It takes the same workload trace,
parasitics and typical corner as the idle-power check, and it also sums
each branch below a unit gate. Here it read release 1.1's layout of record,
rebuilt from commit 0da9b8c (``repair/6_final.odb``, SHA-1 1316996a1181,
the same as the release run's), with sign-off's typical extraction of that
build. Its cells draw 51.498 mW in the workload run and 3.938 mW in idle,
exactly the release run's figures. The clock cells take 42.198 mW of the
51.498 mW::

  level             cells    load fF   fF/cell  activity    total mW
  unit gates            9      264.3      29.4     0.283       0.043
  root stand-ins        2       60.0      30.0     0.750       0.033
  top                  48    12340.7     257.1     0.282       0.982
  repeaters            18     5279.0     293.3     0.199       0.319
  level 2              45     7953.0     176.7     1.000       2.822
  level 1             831    23756.8      28.6     0.703      12.353
  level 0             808    39114.3      48.4     0.691      15.145
  delay stages        874     4546.6       5.2     0.381       0.904
  leaf buffers        133     1084.5       8.2     0.311       0.248
  leaf gates         5594    52994.9       9.5     0.172       9.330
  repair               11      758.1      68.9     0.220       0.018
  total              8373   148152.2                          42.198

By master the same cells are 1,761 ``clkbuf_16`` (31.672 mW), 5,603
``sdlclkp_4`` (9.374 mW), 867 ``clkbuf_1`` delay stages (0.883 mW) and
153 ``clkbuf_4`` (0.280 mW), with the rest under 0.03 mW. Levels 0 to 2 are
``clkbuf_16`` throughout, and the leaf gates are clones of 968 RTL gates,
about 2.4 sinks each: a leaf took at most 8 sinks within 45 um, and the
registers behind one gate are spread wider than that.

The activity column says which levels switch every cycle under load. The
channel table's unit gate opens for every data byte and for every flag while
a channel hunts or is in a frame, which in the workload is every cycle
(activity 1.000). Everything below it therefore switches in every cycle:
1,253 distribution buffers with 43.0 pF of load (27.2 mW) and the clock
pins and latches of 3,621 leaf gates (8.3 mW), 35.5 of the 42.2 mW. Level
2 reads 1.000 because all of it sits on that branch and the free one. The
free branch switches in every cycle by design (2.3 mW), and the deframer
pipeline's gate is open in every cycle of the workload (1.9 mW). The other
unit gates open in 0.4% to 13% of the cycles, which leaves their branches
at 0.03 to 0.7 mW each. The leaf gates' outputs switch at 17% of the clock
rate on average, so the sinks behind them are not where the power goes.

In idle the unit gates are closed. The clock cells then draw 2.495 mW, of
which the free branch takes 2.301 mW (87 distribution cells, delay stages
included, and 36 leaves) and the AXI tree 0.166 mW. Its level-2 and
level-1 buffers, nearly all of those levels' idle power (0.625 and
0.792 mW), cost more than its top wires and repeaters (0.513 mW). The design specification (Clock tree and scan, Idle
power) turns these figures into a budget for each stage.
