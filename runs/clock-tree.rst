Clock tree
==========

The first routed layout (e58ff56) had a tree of gated branches: each gate
drove one ``clkbuf_16`` beside it, which drove a leaf buffer for each group
of 24 sinks. The sign-off run's extracted timing showed what that did to the
large branches. The tracker loop's branch buffer drove 32 leaves across the
unit::

     32  920.9341    1.3631    1.2173    4.7222 ^ clock_u_tracker_u_loop_gate_u_cell_branch22981/X (sky130_fd_sc_hd__clkbuf_16)
      3   26.3125    0.1020    0.7644    5.4866 ^ clock_u_tracker_u_loop_gate_u_cell_leaf_1222961/X (sky130_fd_sc_hd__clkbuf_16)

so the loop's registers took the clock 5.49 ns after the pin, 0.84 ns after
the registers that capture the loop, and the loop failed by 0.339 ns. The
same branches put 62 clock pins over the 1.0 ns slew limit, and the own
check measured 1.93 ns of skew at the slow corner with the extracted
parasitics.

Structure
---------

``flow/clock_tree.tcl`` now builds both trees before the tree builder runs
(the builder then finds every clock net buffered and leaves it alone):

* The root point is the centre of the clock's sinks. The clock pin sits at
  the middle of the deframer channel on the west edge, and two ``clkbuf_16``
  reach the root point from it.
* The unit gates (the eight gates that have gates below them) stand at the
  root point, with a ``clkbuf_4`` that stands in for a unit gate in front of
  the registers and gates that have none.
* Below each, a distribution of ``clkbuf_16`` fans out. At the bottom one
  buffer drives up to ten leaves within 160 um. Above it every buffer drives
  a single wire to one node of the level below and stands at the centre of
  its group, so no net carries more than one long wire. A level takes up to
  16 nodes within 700 um, and the top level stands at the root point.
* At the leaves each group of at most 20 sinks within 150 um gets its own
  clone of the RTL's gate (``sdlclkp_4``), or a ``clkbuf_4`` where the sinks
  hang on a unit gate directly.

``flow/clock_balance.tcl`` then evens out the arrivals at the slow corner.
Delay stages (``clkbuf_1``) go in front of each top-level wire whose sinks'
mean is early against the 90th percentile of the wires' means, then in
front of each leaf that is early against the 90th percentile of the leaves.
Last, the AXI tree is delayed at its root to the core clock's mean arrival.
All delay stages sit below the unit gates, so they are still in idle.

Estimated clock parasitics
--------------------------

The tree was first balanced with the estimate that the previous record
recommended, with the clocks ideal while the parasitics were estimated. That
estimate leaves the clock wires out. On the same tree, global routing gave
the sinks 1.3 ns more::

  ideal at the estimate:        core sinks 2.35 to 2.64 ns
  global route:                 core sinks 2.74 to 5.82 ns (median 4.21)

With the clocks propagated, the estimate gives every net the signal layer's
RC (met1), which read about 0.3 ns slow. With met3's RC for every net it
matched global routing within 0.15 ns at the sinks (median 3.97 against
3.96 ns on a development copy), so ``flow/clock_parasitics.tcl`` now uses
that for the balance and the repair after the tree.

Gate enables
------------

A unit gate at the root point takes the clock about 2.5 ns before the
registers that launch its enable. Two unit gates had enables behind the
deframer's frame-state lookup, and failed their clock-gating checks: the
channel table's by 2.9 ns at global route and the deframer pipeline's by
0.52 ns at the tree stage::

  Endpoint: u_deframer/u_channel_table/u_table_gate/u_cell (rising clock gating-check end-point clocked by core_clk)
                                    -2.907   slack (VIOLATED)

Both now open for any data byte and for any flag while some enabled channel
hunts or is in a frame, a superset of an accepted byte that needs no lookup
(commits 8cfb739 and 90b6f8a).

Results
-------

Tree stage, func mode, slow corner, met3 estimate (commit 8cfb739 RTL with
the flow of 90b6f8a), against the first layout's tree at sign-off:

=================================  =================  =====================
figure                             e58ff56 (signoff)  8cfb739 tree stage
=================================  =================  =====================
core insertion, latest (ns)        5.58               3.99
core skew (ns)                     1.93               0.36
core mean against AXI mean (ns)    1.59               0.12
clock pins over 1.0 ns slew        62                 0
gate clones                        0                  1,099
distribution buffers               --                 878
delay stages                       --                 1,935
=================================  =================  =====================

The insertion is over the 3.5 ns target: two root stages (about 0.9 ns), the
unit gate (0.36 ns), two or three distribution levels, the leaf gate (about
0.5 ns) and the balance's delay stages. The routed figures per corner come
from the own clock-tree check on the final layout (record Second full
sign-off run).

Leaf buffers and the routed figures
-----------------------------------

The sign-off run on the 8cfb739 base failed the clock-pin slew at the
typical corner (316 ps on 8,421 pins, limit 150 ps), since each leaf gate
drove up to 20 sinks itself. Every leaf gate and stand-in now drives its
sinks through a ``clkbuf_16`` (a4d9ff6), and the fb616f0 base passed the
clocks check with 140 ps. The own clock-tree check with the extracted
parasitics, core clock, func mode:

======================  ==============  ==============  ==============
layout                  ss insertion    ss skew         tt / ff skew
======================  ==============  ==============  ==============
8cfb739 base            4.404 ns        0.867 ns        0.429 / 0.253
fb616f0 base            4.951 ns        1.211 ns        0.580 / 0.332
fb616f0 closure         4.810 ns        1.097 ns        pass / pass
======================  ==============  ==============  ==============

The tree stage's balance on the met3 estimate does not hold once routed
(0.30 ns of spread at the tree stage of fb616f0 against 1.21 ns extracted),
and the closure's leaf rebalance gains little because the late leaves mostly
have no delay stage to remove. The extra leaf stage also costs idle power
(14.1% to 15.6% of full load). A balance on global-route parasitics at the
tree stage, and leaf buffers sized by load, are the next steps.

One root stage and no pass-through buffers
------------------------------------------

The idle run on the fb616f0 closure layout, read per instance at the typical
corner, put 2.9 of the 3.8 mW of clock-tree power in the free branch: 12 top
buffers, 28 at level 1, 28 at level 0 and 30 leaf buffers for its 30 leaves
(SRAM clock pins, free registers and the input stage). The leaves lie far
apart, so most clusters held one node, and every such node got a buffer of
its own at each level::

  free_top clkbuf_16       12  0.990 mW
  free_level1 clkbuf_16    28  0.882 mW
  free_sinks clkbuf_16     30  0.494 mW
  free_level0 clkbuf_16    28  0.425 mW

Three changes followed (commits 95e943d and 757dc97):

* A node alone in its cluster now goes up to the next level as it is.
* The port's clkbuf_16 drives the unit gates at the root point directly,
  1300 um away, instead of through a second stage at the root point.
* The free branch's stand-in for a unit gate is a clkbuf_16, not a
  clkbuf_4 (0.66 ns with a 0.54 ns slew at the slow corner).

At the tree stage on the fb616f0 placement (slow corner, met3 estimate):

=====================  ============  ============
figure                 before        after
=====================  ============  ============
distribution buffers   894           853
sinks' median (ns)     3.903         3.651
latest sink (ns)       4.056         3.819
=====================  ============  ============

The earlier unit gates cost the deframer pipeline gate's enable, which
travels from the channel table to the root point: on the routed base of
9446a6b it missed by 1.94 ns at sign-off's extraction, through an
``o21ai_4`` that drives 200 fF with a 2.1 ns slew. The closure stage's
sizing brought it to -0.16 ns before its new route.

Free branch sized to its load
-----------------------------

The closure of commit f2e25b2 sizes the free branch's ``clkbuf_16`` down
where their extracted load is small (``clkbuf_4`` under 40 fF,
``clkbuf_8`` under 120 fF; 58 buffers on the 757dc97 base), ahead of its
rebalance, and the gate-enable step moves the delay stage below a gate
whose enable is late in front of the gate (runs record Closure). The own
check on the repair layout of commit dcd9a84 (``make signoff``, extracted
parasitics of the seventh whole sign-off run), core clock, slow corner,
both modes:

======================  ===============  ==============
figure                  757dc97 closure  dcd9a84 repair
======================  ===============  ==============
earliest sink (ns)      3.514            3.348
mean (ns)               3.764            3.607
latest sink (ns)        4.129            4.018
skew (ns)               0.615            0.670
AXI latest (ns)         3.735            3.730
======================  ===============  ==============

The typical and fast corners pass (latest 2.212 and 1.432 ns, skew 0.371
and 0.221 ns). The latest sink is again D1's read clock, a free-branch leaf
with one ``clkbuf_1`` in front of its buffer, alone above 3.92 ns: 99% of
the sinks lie between 3.45 and 3.80 ns. Without it the skew would be
0.564 ns. The closure balanced the leaves before its new route, within
0.15 ns of the median, and the route moved this one by about 0.4 ns. A
post-route step that removes such a stage was tried in the repair stage and
stopped in the incremental global route (runs record Closure). Insertion
stays 0.5 ns over the 3.5 ns limit at the slow corner: the tree still has
the root stage, the unit gate, two or three distribution levels, the leaf
gate and its buffer.

Where the time goes on the dcd9a84 tree
---------------------------------------

``scripts/clock_stages.tcl`` walks the clock path of the earliest and the
latest sink back to the pin and prints each stage. On the repair layout of
dcd9a84 with the seventh sign-off run's extracted parasitics (func, slow
corner), cell, fanout, load, input slew, cell delay and wire delay in ns::

  latest sink u_deframer/u_d1/u_macro/clk1 at 4.018 ns
  clock_clk_root_1         clkbuf_16   9  307.4 fF  0.107  0.533  0.078   0.614
  clock_clk_free           clkbuf_8   12   92.1 fF  0.494  0.583  0.006   1.275
  clock_delay_unit (2)     clkbuf_1    1          0.259  0.581          1.862
  clock_clk_free_top_3     clkbuf_16   3  184.3 fF  0.327  0.524  0.041   2.387
  clock_clk_free_level1_2  clkbuf_16  27  283.2 fF  0.305  0.583  0.138   3.011
  clock_clk_free_leaf_7    clkbuf_4    1    3.4 fF  0.504  0.423  0.000   3.572
  clock_delay_leaf         clkbuf_1    1    4.4 fF  0.058  0.175  0.000   3.748
  clock_clk_free_sinks_7   clkbuf_4    1   10.3 fF  0.101  0.269  0.000   4.017

  earliest sink u_deframer/u_channel_table/g_entry[62].config_entry[7] at 3.348 ns
  clock_clk_root_1         clkbuf_16   9  307.4 fF  0.107  0.533  0.077   0.614
  u_table_gate (unit)      sdlclkp_4   1   11.3 fF  0.494  0.488  0.000   1.179
  ..._top_0                clkbuf_16  16  240.4 fF  0.098  0.481  0.033   1.661
  ..._level2_0             clkbuf_16  10  131.0 fF  0.381  0.503  0.013   2.197
  ..._level1_6             clkbuf_16   1   18.4 fF  0.223  0.304  0.001   2.513
  ..._level0_63            clkbuf_16   5   27.7 fF  0.065  0.242  0.001   2.756
  g_entry[62] config gate  sdlclkp_4   1    8.0 fF  0.077  0.320  0.000   3.078
  leaf buffer              clkbuf_16   3   40.6 fF  0.084  0.269  0.001   3.347

The earliest sink already passes eight stages: the root buffer and its
1,300 um wire (0.61 ns), the unit gate (0.49 ns), four distribution levels
(1.53 ns), the leaf gate and the leaf buffer (0.59 ns). Two of the levels
drive a single short wire and cost 0.55 ns between them, and the leaf buffer
exists only to hold the clock-pin slew. The latest sink is the same free
branch that the closure moved, with a stand-in, two delay stages, a leaf
buffer and a second ``clkbuf_4`` in front of one SRAM pin.

Second structure: the tree from the pin
---------------------------------------

The design specification (Clock tree and scan) now budgets the tree stage
by stage. The structure that the budget was written for:

* The unit gates stand beside the pin and take the clock from it directly,
  so the root buffer and its wire go. The wire into the die is part of each
  unit's top stage.
* Each leaf gate (or the ``clkbuf_4`` in place of one) drives at most 8
  sinks within 45 um directly, with no leaf buffer.
* Top wires over 1,800 um get a repeater halfway.
* The tree-stage balance measures a legal placement in every round (delay
  stages measured where they were inserted read 0.15 ns and 0.25 ns once
  spread), and delays a top wire only as far as its latest leaf allows.
* The routing stage rebalances on global-route parasitics, two rounds for
  the top wires and two for the leaves, each followed by an incremental
  global route. Delay stages move both ways against the median.

The structure was chosen at the tree stage on the placed database of
757dc97 (the same placement as this commit's, whose floorplan DEF is
identical), slow corner, met3 placement estimate, before legalization,
core clock (earliest, median and latest sink in ns):

=======================================================  =====  ======  ======
tree stage trial                                         early  median  latest
=======================================================  =====  ======  ======
unit gates at the pin, leaves as before (gate, buffer)   2.778  3.249   3.432
one buffer per group above level 0                       2.606  3.572   3.968
leaves of 8 sinks in 50 um driven by the gate            2.454  3.137   3.400
leaves of 10 sinks in 70 um (tt pin slew 180 ps)         2.451  3.124   3.334
8 in 45 um, top wires balanced on their latest leaf      2.978  3.092   3.283
the same with groups of 24 above level 0                 2.988  3.117   3.351
root buffer and unit gates halfway to the sinks' centre  3.062  3.179   3.412
root buffer and unit gates at the sinks' centre          3.267  3.379   3.556
=======================================================  =====  ======  ======

A quick global route of three of these tree-stage databases (no repair)
gave a latest sink of 3.441 ns with the gates at the pin, 3.502 ns halfway
and 3.753 ns at the centre, so the gates stay at the pin. Leaves of 10 sinks
in 70 um put 240 clock pins over 150 ps at the typical corner on the
estimate, against none (worst 140 ps) at 8 in 45 um.

The first full tree stage with these settings then read 3.9 ns at global
route on a free-branch leaf that had 8 delay stages: they had been
measured stacked at one point and then spread by legalization. With
legalization in every balance round and the global-route rebalance, the
routing stage of this commit gives (``make clock-grt``, func, global-route
parasitics):

==========================  ==========  ==========  ==========
figure (ns)                 tree stage  global      limit
                            (estimate)  route
==========================  ==========  ==========  ==========
core, earliest sink         3.249       3.162
core, mean                  3.372       3.393
core, latest sink           3.515       3.732       3.5
core skew                   0.266       0.569       0.6
AXI, latest sink            3.414       3.520       3.5
typical corner, core skew               0.472       0.6
==========================  ==========  ==========  ==========

The latest sink at global route is again an SRAM clock pin at the far end
of the free branch (S2's read clock), 2,600 um from the pin::

  clock_clk_free          clkbuf_16  12   49.6 fF  0.325  0.391  0.001  0.642
  delay stages (2)        clkbuf_1                        0.489         1.133
  clock_clk_free_top_8    clkbuf_16   2  373.7 fF  0.224  0.530  0.289  1.663
  repeater_8              clkbuf_16   3  296.5 fF  0.765  0.814  0.053  2.765
  level1_7                clkbuf_16   1   47.4 fF  0.470  0.451  0.002  3.269
  delay stage             clkbuf_1    1    4.5 fF  0.108  0.198  0.000  3.469
  leaf_19 (stand-in)      clkbuf_4    1    8.5 fF  0.101  0.262  0.000  3.732

Its two top stages cost 1.69 ns with their wires, against 1.0 ns in the
budget: the global route reads the long wires 0.3 ns slower than the
estimate, and 0.69 ns of delay stages remain on the path because the
rebalance moves them in steps of one stage within a window of 0.15 ns. The
gated branches' latest sinks lie between 3.46 and 3.72 ns. The latest sink
has no margin against 3.2 ns at global route, so by the plan this tree
should not have been routed; it was routed anyway, to measure how far the
extracted figures move from the global route's, and the result is below.

Routed, with the closure and repair stages
------------------------------------------

The tree was routed, closed and repaired with the flow of commit e74b1c7
(its flow scripts unchanged since 8416f6d), and ``make signoff-run`` and
``make own-checks`` ran on the repair layout::

  SIGNOFF FAIL kimberlite (not signed off): 27 passed; failed: clocks, electrical
  fail slew/func/ss_100C_1v60: 30 pins over; worst clock_u_injector_u_rules_gate_u_cell_level1_019963/A 1.642 ns (at most 1)
  fail port_skew/func/ss_100C_1v60/core_clk: 0.56473 ns (at most 0.5), u_injector/u_hold_queue/occupancy[8]$_SDFFE_PN0P_/CLK at 3.792, mean 3.228; 7 of 134 port registers over

Slack passes at every corner in both modes, and with more margin than on
the layout of record; the clock tree does not:

==================================  ==============  ==============
figure                              dcd9a84 repair  this tree
==================================  ==============  ==============
setup, slow corner (ns)             +0.015          +0.225
hold (ns)                           +0.044          +0.027
tracker loop, slow corner (ns)      +0.07           +0.557
clock-pin slew, typical (ps)        144.57          134.59
core clock earliest sink (ns)       3.348           2.939
core clock mean (ns)                3.607           3.389
core clock latest sink (ns)         4.018           4.039
core clock skew, slow (ns)          0.670           1.100
core clock skew, typical (ns)       0.371           0.655
AXI clock latest sink (ns)          3.730           3.323
clock-tree pins over 1.0 ns         0               30
cell area (um2)                     836,743         892,639
power, workload (mW)                96.94           118.13
==================================  ==============  ==============

(clock figures from the own clock-tree check, func, extracted; the loop's
from the repair stage's report on its extracted parasitics for this tree
and from an own query for the layout of record). The latest sink is again
at the far end of the free branch, the hold queue's prescaler::

  clock_clk_free          clkbuf_8    12   59.0 fF  0.286  0.430  0.001  0.652
  delay stage             clkbuf_1     1   18.4 fF  0.177  0.419  0.001  1.071
  clock_clk_free_top_10   clkbuf_16    2  340.6 fF  0.355  0.494  0.414  1.567
  repeater_10             clkbuf_16    8  250.2 fF  0.895  0.799  0.059  2.779
  level1_9                clkbuf_4     2   42.5 fF  0.409  0.532  0.003  3.370
  level0_3                clkbuf_4     5   27.5 fF  0.217  0.393  0.001  3.767
  leaf_21 (stand-in)      clkbuf_4     2    5.3 fF  0.150  0.272  0.000  4.039

Three causes show here. The closure sizes the free branch's buffers to
their load, a step written for the old tree's idle power, and it turned
this branch's lower levels into ``clkbuf_4`` (1.06 ns for two levels that
took 0.7 ns at global route). The routed top wire is 0.41 ns of wire delay
on its own, against 0.29 ns at global route, and its repeater then sees a
0.9 ns slew. And the injector's rule unit has a top wire of 16 level-1
buffers that no repeater splits (under 1,800 um), whose far end reached
1.64 ns of slew once extracted. The tree also costs 56,000 um2 of cells and
21 mW at full load, mostly the 4,073 leaf gates.

This second structure therefore misses as well: routed, it is no better at
the latest sink than the first, and worse in skew, though its mean is
0.22 ns lower and the tracker loop keeps nearly its planned margin. The
layout of record stays the repair layout of dcd9a84. The next structure
would keep the gates at the pin but split every top wire by load rather
than by distance, route the top wires first under a non-default rule, and
leave the free branch's buffer sizes alone.

Third structure: the tree's wires kept on met3 and met4
--------------------------------------------------------

The clock nets are given met3 and met4, but the routed base of the second
structure (flow of e74b1c7) carried 100.7 mm of its 486 mm of clock wire on
met1 and 131.8 mm on met2. The top wire of the free branch towards S2 alone
had 398 um of met1 and 820 um of met2. The global router had put them there,
and the detailed route followed its guides. Fresh global routes of the same
tree-stage database, with the flow's layer settings and with the router's
resistance-aware layer assignment, gave these guides on three top wires
(met1 and met2 in um; a guide at each pin is about 12 um)::

  top wire                              flow settings   resistance-aware
  free branch to S2 (u_s2 ... top_8)    126 / 134       12 / 12
  register file top_7                   184 / 283       12 / 12
  tracker top_1                          60 /  60       60 / 60

Every global route of the flow now runs resistance-aware (commit 6124856),
and the closure leaves the free branch's buffers at ``clkbuf_16``. The tree
itself is the second structure's: at the tree stage it reads the same. At
global route (``make clock-grt`` figures, func, global-route parasitics):

==========================  ==============  ==============  ==========
figure (ns)                 second          third           limit
==========================  ==============  ==============  ==========
core, earliest sink         3.162           3.126
core, mean                  3.393           3.334
core, latest sink           3.732           3.580           3.5
core skew                   0.569           0.455           0.6
AXI, latest sink            3.520           3.515           3.5
typical corner, core skew   0.472           0.300           0.6
clock-tree slew, slow       --              0.788           1.0
==========================  ==============  ==============  ==========

The global route had no overflow. The latest sink is now a gated branch,
the verdict queue's, 2,000 um east of the pin, with no delay stage above
its leaf::

  u_verdict_queue/u_queue_gate  sdlclkp_4   4   43.9 fF  0.319  0.549  0.001  0.796
  ..._top_0                     clkbuf_16   1  274.4 fF  0.230  0.584  0.036  1.381
  ..._repeater_0                clkbuf_16  16  381.3 fF  0.429  0.772  0.057  2.188
  ..._level1_0                  clkbuf_16   1   26.4 fF  0.591  0.473  0.001  2.718
  ..._level0_0                  clkbuf_16   7   47.4 fF  0.082  0.277  0.001  2.996
  clock_delay_leaf              clkbuf_1    1    7.6 fF  0.104  0.239  0.000  3.237
  g_entry[14] entry gate        sdlclkp_4   1    6.3 fF  0.158  0.343  0.000  3.580

Every unit's latest sink lies between 3.47 and 3.58 ns, since the balance
brings the units to the 90th percentile of their latest leaves. The far
units' natural paths (no delay stage above the leaf) take about 3.35 ns, so
this structure has no 0.3 ns in hand at global route. A trial that moved
each repeater past halfway until its load matched its top buffer's
(381 fF against 274 fF above) gave the same unit figures (3.43 to 3.58 ns)
and is not kept. Idle power on the global-route database, with the slow
corner's global-route parasitics and the typical cells, read 8.7% of full
load (4.424 against 50.674 mW), so the free branch's larger buffers leave
the idle target met.

The routed base of this flow (detailed route of the same database,
extracted with sign-off's deck at the slow corner) moved less than the
second structure's, by about 0.1 ns, but its latest sink was a top wire of
the tracker that still ran 600 um on met1 out of the pin's GCell row::

  u_tracker/u_tracker_gate   sdlclkp_4   5   39.0 fF  0.303  0.527  0.001  0.762
  clock_delay_unit           clkbuf_1    1    8.3 fF  0.209  0.295  0.000  1.058
  ..._top_0                  clkbuf_16  15  386.6 fF  0.172  0.442  0.392  1.501
  ..._level1_0               clkbuf_16   2   89.4 fF  0.902  0.643  0.009  2.536
  clock_delay_leaf (3)       clkbuf_1                        0.738         3.282
  read gate clone            sdlclkp_4   1    9.5 fF  0.209  0.377  0.001  3.660

==========================  ==============  ==============
figure (ns)                 global route    routed base
==========================  ==============  ==============
core, earliest sink         3.126           3.028
core, mean                  3.334           3.348
core, latest sink           3.580           3.660
core skew                   0.455           0.632
==========================  ==============  ==============

Those met1 runs come from the routing stage's incremental routes, not from
its first one: a fresh resistance-aware route of the tree-stage database
left 2.5 mm of the top wires' long guides on met1 and met2, the routing
stage's final database 4.4 mm. The rebalance moves top buffers when it
legalizes the delay stages in front of them, and their wires are then
routed again in what is left of met3 near the pin. The closure stage
routes every net again, so its rebalance on the routed base's extraction
would correct for wires that its own route no longer has. Commit 25ab755
therefore made the closure rebalance once more on its own global route,
ahead of its detailed route, and repair hold on the new arrivals. The AXI
tree's root delay now stops within 0.3 ns below the core clock's mean,
since delayed to the mean its latest sink passed 3.5 ns (commit 508535c).

A development run of the closure and repair stages of commit 25ab755 on
that routed base (the same placement as the release run below, with the
AXI root delay of the earlier rule) gave, from the own check on the
closure's extracted parasitics (func, slow corner):

==========================  ==============  ==============  ==========
figure (ns)                 routed base     closure         limit
==========================  ==============  ==============  ==========
core, earliest sink         3.028           3.092
core, mean                  3.348           3.373
core, latest sink           3.660           3.666           3.5
core skew                   0.632           0.574           0.6
port registers, spread      0.246           0.280           0.4
clock-tree slew, slow       0.949           0.870           1.0
==========================  ==============  ==============  ==========

The rebalance on the closure's own route brought the skew within the limit,
but the latest sink stays about 0.17 ns over it. The same rebalance delayed
the channel-table registers that launch the deframer pipeline gate's
enable, which missed its clock-gating check by 0.49 ns after the closure
(-0.764 ns on the closure's extraction). The repair stage sized that path
back (+0.024 ns before its new routes), and its rerouted nets left setup at
-0.074 ns on D1's read address, whose clock arrives 0.22 ns before the
launching input register's.

A second pass of the repair stage on that repair layout, reading its own
extraction, sized 5 cells, routed 10 nets again and ended at +0.074 ns of
setup, +0.043 ns of hold and +0.694 ns on the tracker loop. The repair
stage now runs twice (commit 5d5e37e). A sign-off run on that development
layout (``signoff run signoff/kimberlite.toml -D variant=repair2 -j 6``,
without ``--record``) passed every check but the record, which compares
with the figures of the layout of record::

  SIGNOFF FAIL kimberlite (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  fail cell_area_um2: 8.9088e+05, recorded as 8.3674e+05 (within 1.67e+04)
  fail power_mw: 117.83, recorded as 96.941 (within 1.94)

The own clock-tree check on its sign-off parasitics, func mode:

==========================  ============  ============  ============
figure (ns)                 slow          typical       fast
==========================  ============  ============  ============
core, earliest sink         3.093         1.680         1.086
core, mean                  3.371         1.839         1.202
core, latest sink           3.660         1.988         1.299
core skew                   0.567         0.308         0.213
port registers, spread      0.278         0.155         0.098
clock-tree slew             0.871         0.565         0.405
AXI, latest sink            3.319         1.797         1.189
AXI skew                    0.130         0.085         0.060
==========================  ============  ============  ============

Only the core clock's insertion at the slow corner misses (3.660 ns against
3.5 ns, at a channel-table configuration register). The picture of that
layout is ``runs/third-structure.png`` (written by ``scripts/layout_image.py``
from its GDS). It is the best layout
of the three structures, but the flow that made it (25ab755's closure) is
not the committed one, for the reason below.

The rebalance on the closure's own route did not survive the release run's
build, whose routed base differs from the development one only in the AXI
tree. In its second leaf round, ``remove_buffers`` crashed OpenROAD::

  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*)
   3# odb::dbNet::destroy(odb::dbNet*)
   4# odb::dbNet::mergeNet(odb::dbNet*)
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

With delay stages only added in those rounds (commit 49dcd59) the
incremental routes left congested guides, and detailed routing stopped::

  [ERROR DRT-0352] Input route guides are congested.

The closure is back to its rebalance on the routed base's extraction ahead
of its new route (commit abec265), as it ran on the second structure.

On the release build, that closure (abec265, continued from the routed base
of 508535c) left a worse tree than the development closure, own check on
its extraction (func, slow corner):

==========================  ==============  ==============  ==========
figure (ns)                 development     release build   limit
                            (25ab755)       (abec265)
==========================  ==============  ==============  ==========
core, earliest sink         3.092           2.993
core, mean                  3.373           3.324
core, latest sink           3.666           3.749           3.5
core skew                   0.574           0.756           0.6
clock-tree slew             0.870           1.074           1.0
==========================  ==============  ==============  ==========

Without the second rebalance the closure's new route again moves leaves
that the first rebalance placed on the routed base's wires, and the
injector's rule unit has 16 level-1 inputs over 1.0 ns of slew. The crash is not
a matter of order: a trial on the release build with each round's edits
inside ``global_route -start_incremental`` crashed at the same call. The
next step for this structure is a rebalance on the closure's own route
whose edits run in a session that has no global route loaded (the
decisions written out after the global route, the database read again
without routes, the edits made, and the new route made from scratch).


At a placement target density of 0.40 (commit 1274d79; runs record Release
runs, section Placement density) the same closure leaves a better tree,
since the channel table no longer packs the deframer's channel and fewer
nets, clock nets included, take detours. Own check on the development
build's extraction, func mode, slow corner:

==========================  ==============  ==============  ==========
figure (ns)                 routed base     closure         limit
==========================  ==============  ==============  ==========
core, earliest sink         3.072           3.111
core, mean                  3.328           3.286
core, latest sink           3.621           3.589           3.5
core skew                   0.549           0.478           0.6
clock-tree slew             0.813           0.786           1.0
AXI, latest sink            3.247           3.263           3.5
==========================  ==============  ==============  ==========

The skew is within the limit with no second rebalance, and the latest sink
(the hold queue's ``write_delay[0]``) stays 89 ps over: the far units'
paths still take about 3.35 ns with no delay stage. From commit 46b4368 the
repair stage also gives a clock net over 0.95 ns of slew a clkbuf_16 half
way; on this layout no clock net needed one.

Fourth attempt: insertion trim in the last repair pass
------------------------------------------------------

Once routed, the third structure's latest sinks stand in small groups: the
hold queue's write registers behind three delay stages (3.589 ns), the rule
unit's far top buffers with no delay stage (rules 8 to 11, up to 3.528 ns),
one statistics SRAM behind six delay stages (3.515 ns) and about 300 more
sinks between 3.45 and 3.5 ns, most of them verdict-queue leaves behind one
delay stage each. Since the balance left delay stages on most late paths,
we take them out on the routed database, as an ECO in a fourth repair pass
(``flow/clock_trim.tcl``, sourced by ``flow/repair.tcl`` when
``KML_CLOCK_TRIM`` is set). While a sink is over the target (3.40 ns in the
pass's own timing), the delay stage on its path with the least delay that
covers the excess and a 0.1 ns allowance comes out, unless that could pull
a sink of its branch below 2.9 ns. The rule unit's far paths have no stage,
so their unit gate gets one clone beside it that takes the gate's top
buffers whose sinks reach past the target. The joined and moved nets are
routed again with the pass's other changes, and the pass extracts with
sign-off's decks as the others do.

The latest sink's clock path, slow corner, func mode, extracted, before
(third pass) and after the trim:

=====================================================  =========  ============  ============
stage                                                  cell       before (ns)   after (ns)
=====================================================  =========  ============  ============
clock pin to the hold queue's unit gate                           0.227         0.244
unit gate ``u_queue_gate``                             sdlclkp_4  0.472         0.499
delay stage ``clock_delay_unit22395``                  clkbuf_1   0.189         0.199
delay stage ``clock_delay_unit22396``                  clkbuf_1   0.210         0.256
delay stage ``clock_delay_unit22431``                  clkbuf_1   0.283         removed
top, repeater, level 1, level 0 with wires             clkbuf_16  1.883         1.885
leaf gate to ``write_delay[0]``                        sdlclkp_4  0.325         0.325
total                                                             3.589         3.409
=====================================================  =========  ============  ============

The rule unit's ``match_count[17]`` of rule 11 went from 3.528 to 3.425 ns
(unit gate 0.575 ns with eight loads, the clone 0.511 ns with three, and
the top buffer 0.574 to 0.526 ns on the sharper edge). The latest sink after
the trim is a statistics stage register behind a delay stage that the
closure had added (3.467 ns).

Own check on the pass's extraction, slow corner (func and shift give the
same insertion and skew):

==========================  ============  ============  ==========
figure (ns)                 third pass    trim pass     limit
==========================  ============  ============  ==========
core, earliest sink         3.111         2.956
core, mean                  3.286         3.271
core, latest sink           3.589         3.467         3.5
core skew                   0.478         0.512         0.6
mean against AXI            0.122         0.107         0.6
AXI, latest sink            3.263         3.263         3.5
==========================  ============  ============  ==========

The pass's own report gives setup +0.302 ns and hold +0.056 ns after it
(+0.238 and +0.061 ns before), with no slew or capacitance miss and a clean
route. It removed 113 delay stages, added the clone and four hold buffers
(the hold repair found four endpoints under its 0.03 ns margin), and routed
71 nets again.

The sign-off run of that layout (``make signoff`` in the development build,
below) extracts it again with the same decks, and the own check on that
extraction gives the same slow-corner figures. By corner and mode:

==========================  ==========  ==========  ==========  ==========
figure (ns)                 slow        typical     fast        limit
==========================  ==========  ==========  ==========  ==========
core, earliest sink         2.956       1.649       1.066
core, mean                  3.271       1.790       1.173
core, latest sink           3.467       1.905       1.249       3.5
core skew                   0.512       0.255       0.182       0.6
mean against AXI            0.107       0.087       0.044       0.6
port registers, func        0.164       0.114       0.058       0.4
port registers, shift       -0.290      -0.141      -0.107      0.4
AXI, latest sink            3.263       1.750       1.156       3.5
AXI skew                    0.218       0.119       0.077       0.6
clock-tree slew             0.786       0.511       0.363       1.0
==========================  ==========  ==========  ==========  ==========

Only the port-register spread differs between the modes. In shift mode the
reset pin reaches the reset registers directly, so 6,430 registers count as
port registers, and the tracker's ``sweep_remaining[8]`` sits 0.290 ns
before the mean at the slow corner (0.048 ns after it before the trim).

The edit rules came from five development runs of the pass on the same
third-pass layout, read with the own check on each pass's extraction. None
of their settings is committed:

* Clones of every unit gate whose late path had no usable stage (three
  clones) made every sink later: the clock port's net went from 9 to 12
  loads and 0.061 to 0.074 pF, the unit gates' clock inputs from 0.293 to
  0.353 ns of slew and 0.227 to 0.273 ns of arrival, and the latest sink
  came out at 3.546 ns. A single clone still cost 0.045 ns at every sink,
  so only one gate is cloned.
* Taking out the rule unit's level-one buffers, which drive one level-zero
  buffer each up to 200 um away, joined that load to their repeater's
  1,100 um net. The repeater went from 0.712 to 0.754 ns and its far slew
  from 0.554 to 0.616 ns, so the branches left behind it came out 0.08 ns
  later (latest 3.538 ns).
* The stage with the least delay that just covered the excess (target
  3.42 ns) gave 3.491 ns: with ``clock_delay_unit22395`` gone, the next
  clkbuf_1 was driven over a longer wire and its delay rose from 0.210 to
  0.255 ns. Hence the allowance.
* A target of 3.38 ns with a second clone (the verdict queue's gate) ran
  into the 150-round cap and gave 3.517 ns and 0.607 ns of skew.
* A clone that took every load of the rule unit's gate, delay stages
  included, only moved the gate, and that run was stopped before routing.

The script does not call ``remove_buffers``, for two reasons. It passes its
names on as one list, which escapes a hierarchical name's brackets a second
time, and with no match it strips every buffer. Inside the incremental
global route it also merges the two nets' routes, and it stopped with
GRT-0703 where they did not meet at the buffer's pins. The script joins the
nets by hand and estimates the joined nets from placement until the route
is made.

The release run of 6377b89 (runs record Release runs, section Fourth
release run) rebuilt this layout from a clean checkout: the trim pass wrote
the same 115 lines and the same database, and the own check gives the same
figures.

Unit gate clones at the tree stage
----------------------------------

On the placement of the sixth release run (commit 26baf63) the tree stage
put the latest core sink at 3.664 ns, on the top wires of the rule unit's
and the tracker's gates, and the trim found no delay stage ahead of them.
The far path read, stage by stage at the slow corner with the placement
estimate: clock pin 0.24 ns, unit gate 0.61 ns (nine ``clkbuf_16`` top
buffers on one gate output), top buffer 0.62 ns, repeater 0.70 ns, level 1
0.61 ns, level 0 0.42 ns, leaf gate 0.47 ns. The wires are dominated by
capacitance (met3, 0.215 fF/um). Trials, each the tree stage alone
(``KML_CTS_STOP=1``) from that placement in a scratch folder, with six
threads:

=====================================================  ========  ========  ========  ============
trial                                                  earliest  median    latest    delay stages
=====================================================  ========  ========  ========  ============
sixth release run's tree (26baf63)                     3.206     3.331     3.664
latest paths' cells upsized, no clone                                      3.638
one clone per gate for its late tops (tracker top 8,   3.096     3.239     3.539     1492
rule unit top 3), sizing target p90 - 0.05 ns
the same, sizing target p90 - 0.15 ns                  3.095     3.229     3.539     1926
one clone per late top, four latest, target p90                                          stopped: the balance took the clones for top buffers (their names held the tops')
one clone per late top, three latest                                                     stopped, as above
=====================================================  ========  ========  ========  ============

With two clones the two wires then latest were the rule unit's top 0
(3.539 ns) and the statistics unit's top 4 (3.523 ns), the next two in
line, so ``flow/clock_size.tcl`` at commit a2ccad8 clones the gate for each
of the four latest top wires above the 90th percentile of the top wires'
latest sinks, and names the clones apart from the top buffers. The lower
sizing target gave no earlier latest sink and 434 more delay stages, so
the target stays at the 90th percentile less 0.05 ns. The seventh release
run (runs record Release runs) is the first to build that tree.

Far wires at the tree stage
---------------------------

The seventh release run's routed trace (runs record Release runs, section
Seventh release run) put the rule unit's latest sink behind one repeater
whose net carried its level-one buffers. The tree stage of the eighth
release run's placement (commit 0f38050's flow) reads the same tree as the
seventh run's: latest core sink 3.484 ns (the verdict queue's top 1),
with the rule unit's top 3 at 2,188 um from the root and 16 level-one
buffers at its repeater's end (the routed trace counted 26 loads on that
net, which then also carried the hold and repair cells added after the
tree). The far paths at the slow corner with the placement estimate
(``scripts/clock_stages.tcl``):

============================================  =====  =====  =====  =====  =====  =====  =====
path (ns)                                     gate   top    rep.   lvl 1  lvl 0  leaf   sink
============================================  =====  =====  =====  =====  =====  =====  =====
verdict queue, top 1 (16 loads at 300 fF)     0.498  0.562  0.726  0.561  0.368  0.470  3.484
rule unit, top 3 via its clone (287 fF)       0.446  0.522  0.702  0.614  0.418  0.466  3.467
free branch, top 3 to the hold queue tick     0.402  0.519  0.663  0.692  0.455  0.450  3.480
============================================  =====  =====  =====  =====  =====  =====  =====

(Each stage is its delay and wire; the clock pin takes about 0.30 ns before
the gate. The free branch's gate column is its stand-in buffer, its fourth
column its level-two buffer, 273 fF on four loads, and its fifth its
level-one buffer.) Every level-one buffer on
these repeaters' nets was a ``clkbuf_4`` fed with a 0.45 to 0.47 ns slew.
On the same database, with every level-one buffer below a repeater (123)
swapped and estimated again, the rule unit's sink read 3.359 ns as
``clkbuf_8`` and 3.390 ns as ``clkbuf_16`` against 3.467 ns, and the
verdict queue's 3.422 and 3.478 ns against 3.484 ns. The stage sizing had
let those buffers slow their sinks up to its target of 3.290 ns, but the
sinks read up to 0.18 ns above it once the placement was legal.

Trials, each the tree stage alone (``KML_CTS_STOP=1``) from the eighth
release run's placement in a scratch folder, six threads, figures from
the balance's last line (placement estimate, slow corner):

==================================================  ========  ========  ========  ============
trial                                               earliest  median    latest    delay stages
==================================================  ========  ========  ========  ============
flow of 0f38050                                     3.123     3.258     3.484     1457
far nodes split into groups of at most 8 wires,     3.140     3.298     3.594     1551
each group with a top wire of its own
the same, groups of at most 13                      3.181     3.325     3.520     1569
no repeater up to 2,400 um                          2.993     3.130     3.352     757
no repeater up to 3,200 um                          2.976     3.106     3.321     629
six top wires on the free branch                    3.123     3.258     3.484     1457
far wires' loads sized together (commit d0d867e)    3.108     3.251     3.480     1369
the same, twelve top wires on the free branch       3.094     3.251     3.461     1115
the same, five gate clones (the fifth the verdict   3.103     3.252     3.451     1012
queue's top 1); six allowed made the same five
==================================================  ========  ========  ========  ============

Splitting a far node adds top buffers to its unit gate, whose stage then
slowed every wire of the unit (the top wires' 90th percentile went from
3.402 to 3.494 ns with groups of 8 and to 3.469 ns with groups of 13), so no node is split. Without repeaters the
far wires' loads read slews of up to 0.85 ns (2,400 um) and 0.91 ns
(3,200 um) on the placement estimate, against the constraints' 1.0 ns; the
routed slews of such wires came out about a third above their global-route
figures (the repair stage's notes in ``flow/repair.tcl``: 1.03 to 1.08 ns
against 0.76 ns on the wires of an earlier tree without repeaters), and the repair passes would then put the repeaters back half way
on the routed database, after the balance. That was not run to a routed
layout, so the repeater distance stays at 1,800 um. Six top wires on the
free branch built the same tree as four (its first level left more than
six nodes).

``flow/clock_group.tcl`` (commits e382bc3 and d0d867e) sizes the level
buffers of each repeater's and top buffer's wire together, after the tree
builder and on the legal placement, where the latest sink below that wire
lies above the top wires' 90th percentile: three wires changed (the
verdict queue's and the rule unit's repeaters' loads to ``clkbuf_8``,
3.484 to 3.422 ns and 3.467 to 3.404 ns; the hold queue's to
``clkbuf_16``, 3.443 to 3.437 ns). The latest sink is then the free
branch's hold-queue tick register at 3.480 ns, whose path has no level
buffer on a repeater's or top buffer's wire; its level-two wire (273 fF)
is the cause there. Twelve top wires on the free branch took that path
to level one, and the latest sink was then the verdict queue's second
wire at 3.461 ns. A fifth gate clone, which took the verdict queue's top 1
(3.426 ns before sizing against a target of 3.400 ns), moved that wire to
3.411 ns, but the clock pin's net, one load heavier, made the rule unit's
far wire later (3.451 ns, the latest). These settings were tried after the
eighth release run had started its tree stage with the free branch at four
top wires and four clones. The free branch's top wires are a trial
setting of ``flow/clock_tree.tcl`` (``KML_FREE_TOPS``), and the clone limit
was changed in the trial's scratch copy of ``flow/clock_size.tcl``; the
flow's defaults are unchanged. Each of them
moved the latest sink by 0.01 to 0.02 ns: with this structure the far
paths come to about 3.45 ns on the placement estimate.
