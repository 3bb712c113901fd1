Clock power at full load
========================

Release 1.1 met the insertion limit with a tree whose distribution is
``clkbuf_16`` throughout and whose leaves are 5,602 gate clones of at most
8 sinks each. Under load its cells draw 51.5 mW, 42.2 mW of it in the clock
cells, against 27.6 mW on the tree of dcd9a84. The idle-power record
(section Where the clock power goes under load) breaks that down. The
channel table's branch is open in every cycle of the workload and takes
35.5 of the 42.2 mW, in its level-0 and level-1 buffers and its leaf gates.
The target for release 1.2 is at most 36 mW of cells under load, with idle
at most 3.938 mW and every other target kept.

Every attempt below starts from the same placement (that of the release
runs, ``3_place.odb`` SHA-1 07ad0a37dd70) and is judged at the tree stage
and at global route. At global route we read the own clock-tree check on
the global route's parasitics (``make clock-grt``), the clock-pin slew of
every register at the typical corner, and the idle-power method on the
global-route database (``scripts/idle_power/idle_power.sh`` with the global
route's slow-corner parasitics and the typical cells), with its breakdown
by level. The slew figure uses the slow corner's wires with the typical
cells, so it reads somewhat higher than sign-off's typical extraction. The
baseline is the flow of release 1.1 rebuilt from the same placement
(commit 0da9b8c).

Levers
------

Three levers follow from the breakdown, and all three went into the first
structure.

* Leaf groups by load. A leaf gate takes as many sinks as keep its
  estimated load (the sinks' clock pins, and a wire of the half perimeter
  of their box at 0.17 fF/um, longer by a tenth for each sink over three)
  within a limit, at most 16. Fewer clones means fewer level-0 and level-1
  buffers above them.
* Each stage sized by the slack of its sinks (``flow/clock_size.tcl``).
  After the tree is built, every stage from the leaf gates up takes the
  smallest of ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` (``sdlclkp_2``
  or ``sdlclkp_4`` for a leaf gate) that keeps every sink below it under
  the core clock's 90th percentile less 0.05 ns. That is about where the
  balance would bring it with delay stages anyway. A stage whose sinks are
  already late keeps its largest cell. Each stage is swapped as a whole and
  estimated again before it is read, because a master swapped by hand
  leaves its net without the placement estimate. The first version read
  every candidate on such nets, took ``clkbuf_4`` for 30 of the 43 top
  buffers and put unit means at up to 5.6 ns.
* Delay stages counted as they measure. The balance counted a delay stage
  as 0.2 ns, but once legalized each reads 0.24 to 0.30 ns, so a top wire
  that took three stages overshot by about 0.2 ns.

Two levers were judged and left out. Sub-gating the channel table (a gate
for each group of entries, enabled by the OR of its entries' enables)
would stop most of that branch in most cycles. It changes the RTL, the
testbench's coverage and the change order's patch, which this release does
not carry. Wider clock wires on met3 and met4 act on the top wires, which
take 1.0 of the 42.2 mW, so they would help insertion more than power, and
they were not tried.

Attempts
--------

At the tree stage (slow corner, placement estimate) and at global route
(func, slow corner; power at the typical corner, in mW)::

  figure                        1.1 flow   1       2       3       4       5
  leaf limit (fF)               8 sinks    32 w    32 w    24 w    42      36
  delay step (ns)               0.20       0.20    0.27    0.27    0.27    0.27
  free branch top wires, most   12         12      12      4       4       4
  tree: earliest sink (ns)      3.263      3.225   3.167   3.172   3.154   3.171
  tree: median (ns)             3.379      3.357   3.313   3.329   3.308   3.317
  tree: latest sink (ns)        3.606      3.672   3.625   3.572   3.579   3.573
  GR: earliest sink (ns)        3.143      3.130   3.100   3.119   3.086   3.090
  GR: mean (ns)                 3.331      3.313   3.280   3.291   3.271   3.280
  GR: latest sink (ns)          3.628      3.721   3.545   3.582   3.580   3.524
  GR: skew (ns)                 0.485      0.591   0.445   0.463   0.494   0.433
  pins over 150 ps              0          762     773     72      28       0
  worst pin slew (ns)           0.122      0.181   0.181   0.165   0.160   0.141
  cells, full load              52.297     34.404  32.960  34.458  32.414  33.912
  cells, idle                   3.985      4.167   4.181   3.818   3.831   3.842
  clock cells, full load        42.996     25.153  23.663  25.192  23.167  24.637

A leaf limit marked w bound only the wire, as found in attempt 4 (below).
Attempt 1 read its latest sink at S1's read clock on the free branch,
below nine delay stages on one top wire that drives 48 loads (356 fF)::

  clock_clk_free                clkbuf_16   11   45.5 fF  0.306  0.378  0.001  0.615
  delay stages (9)              clkbuf_1                         1.911         2.526
  u_s1 ... clock_clk_free_top_1 clkbuf_16   48  356.4 fF  0.224  0.650  0.069  3.177
  u_s1 ... clock_clk_free_leaf_3 clkbuf_4    1    8.5 fF  0.559  0.475  0.000  3.721

Attempt 2 counted a delay stage as 0.27 ns. Its latest sink is the rule
unit's path with no delay stage: the rule unit's gate drives eight top
buffers (81 fF, 0.68 ns), and the leaf gate 14 sinks on 46.7 fF. Both
attempts cut the full-load power by 18 to 19 mW, mostly in levels 0 to 2
and the leaf gates, while the delay stages rose from 1.1 to 5.4 mW (2,200
stages). The leaf balance now evens out leaves whose loads differ by a
factor of six. Idle rose by 0.2 mW, all of it on the free branch, which
ended with ten top wires instead of four once its leaves changed.

Attempt 3 held the free branch to four top wires and set the leaf limit to
24 fF. Idle came back to 3.818 mW, below release 1.1's, but 72 clock pins
were still over 150 ps. The leaves over the limit drive 14 to 16 sinks
with 48 to 54 fF, against an estimate that should have split them. The
cause was in the estimate: it read the clock pins' capacitance from the
Liberty in pF and added it to the wire in fF, so the limit bound only the
wire, and 16 sinks added about 29 fF that it never saw.

Attempt 4 counts the pins in fF, with a limit of 42 fF for pins and wire.
The clones fell to 2,062 and the clock cells to 23.2 mW. The 28 pins still
over 150 ps sit on seven leaves of three to six sinks spread over 140 to
220 um, whose wires came to 10 to 22% more than the estimate::

  leaf net (channel table entries)           sinks  half perimeter  load fF  worst pin
  g_entry_72 config gate, clone 2                3          224 um     51.3   0.160 ns
  g_entry_210 config gate, clone 1               3          218 um     50.9   0.159 ns
  g_entry_74 config gate, clone 2                3          207 um     49.7   0.156 ns
  g_entry_224 upper gate, clone 1                6          142 um     48.4   0.152 ns

An ``sdlclkp_4`` reads about 140 ps at 43 fF here, so attempt 5 keeps the
estimate and lowers the limit to 36 fF, and an ``sdlclkp_2`` leaf may take
at most 0.18 ns of slew at the slow corner (0.2 ns before, which left one
leaf of seven sinks at 142 ps).

Attempt 5 is release 1.2's structure (commit 19380ed). It has 2,483 clones
(3,443 leaf gates, 1,195 of them ``sdlclkp_2``), no clock pin over 150 ps
(worst 141 ps, 21 over 135 ps), and the lowest latest sink and skew of all
(3.524 and 0.433 ns at global route). Under load its cells draw 33.912 mW,
2.1 mW inside the limit, and 3.842 mW in idle. By level (global route,
typical corner)::

  level             cells    load fF   activity    total mW
  unit gates            8      273.4     0.313       0.041
  root stand-ins        2       43.0     0.750       0.031
  top                  39    10249.7     0.285       0.797
  repeaters            14     3735.8     0.221       0.272
  level 2              27     3911.5     1.000       1.360
  level 1             499    15726.6     0.640       4.680
  level 0             465    24504.3     0.624       5.652
  delay stages       2447    13233.9     0.890       5.923
  leaf buffers         96     1462.6     0.390       0.248
  leaf gates         3443    70775.9     0.275       5.634
  total              7045   144234.9                24.637

Against release 1.1 (idle-power record, on sign-off's extraction) the
distribution above the leaves fell from 31.7 to 12.8 mW and the leaf gates
from 9.6 to 5.9 mW, while the delay stages rose from 0.9 to 5.9 mW, as the
balance now evens out leaves of very different loads.

Not run on attempts 1 to 4: detailed routing, the repair passes and
sign-off. Their global-route figures decided the next structure only.
Attempt 5 went on to the release run (runs record Release runs).

The trim's routed rounds
------------------------

The last repair pass now reads the latest sink on the extraction of its own
routed edits and trims again while it is over 3.43 ns (review table R42).
We ran the pass with the new script on release 1.1's third repair pass
(rebuilt from 0da9b8c, four threads, a variant of its own; not a release
layout). The pass's own lines::

  Clock trim: latest sink 3.414 ns after 115 rounds (target 3.40 ns)
  Clock trim: latest sink 3.467 ns (u_statistics/u_event_pipeline/stage3_increment[10]$_DFF_P_/CLK) on the extraction of routed round 0
  repair trim round 1 before routing: setup 0.343 ns, hold 0.042 ns, slew violations 0, capacitance violations 0
  Clock trim: latest sink 3.435 ns (u_tracker/classify_kind[0]$_DFF_P_/CLK) on the extraction of routed round 1
  repair trim round 2 before routing: setup 0.171 ns, hold 0.052 ns, slew violations 0, capacitance violations 0
  Clock trim: latest sink 3.431 ns (u_injector/u_verdict_queue/entries[389]$_DFF_P_/CLK) on the extraction of routed round 2
  Clock trim: still over the target after two routed rounds; the own clock-tree check judges the layout

The first extraction reads 3.467 ns, the figure that sign-off's extraction
gave the release, so the pass now sees what sign-off sees. Two more rounds
took the margin from 33 to 69 ps, and the last sink left, below the verdict
queue's gate, has no delay stage to take out. The first version of the
rounds made a second gate clone in round 1, which loaded the clock pin's
net and put every sink 0.045 ns later again (3.463 ns after the round);
the pass now makes one clone at most. Setup fell to +0.171 ns in round 2,
since each stage taken out makes its registers capture earlier. The
layouts of these rounds were not signed off.
