Closure
=======

``flow/closure.tcl`` takes the routed base, extracts it, and repairs it in
one session: it rebalances the clock leaves on the extracted arrivals at the
slow corner, buffers SRAM inputs that are over the antenna ratio, repairs
slew, capacitance, setup and hold, legalizes with the unchanged cells locked,
and then routes every signal net again, globally and in detail, with antenna
rounds on the global and the detailed route. It writes the fill stage of
the ``closure`` variant, which the flow's final report and GDS steps finish.

Getting there
-------------

The stage was first written to keep the routing of untouched nets. On a
copy of the e58ff56 layout the router then stopped on slanted wires at nets
next to the changed cells::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1166.33, 819.91) end=(1168.17, 819.57), layer met1 on net u_deframer/u_channel_table/net18390

so every signal net is routed again. On the fb616f0 base the incremental
global route could not follow the delay stages inserted on clock nets
(GRT-0703), and the antenna repair may not connect a diode to a
``dont_touch`` port net (ODB-0373); the stage now routes globally from
scratch and frees the port nets first. A repair session also needs the
platform's dont-use list: without it the resizer took a probe cell as a
buffer, whose output pin the router cannot reach (GRT-0029).

The run on fb616f0
------------------

Run with 12 threads on the routed base of the frozen RTL (the Makefile's
closure target uses the flow's 8, so a rebuild can differ in detail)::

  closure before repair: setup -0.238 ns, hold 0.032 ns, slew violations 49, capacitance violations 0
  Closure: clk leaves against a median of 3.941 ns, 78 delay stages removed, 63 leaves delayed
  Closure: 25 SRAM inputs over the antenna ratio get a buffer
  closure after repair: setup 0.042 ns, hold 0.003 ns, slew violations 74, capacitance violations 0

(these are the flow's own extraction and SDC, not sign-off's). The detailed
route ended with 0 violations, and two antenna rounds left 2 nets. The whole
sign-off run on the result, the fourth (``signoff run
signoff/kimberlite.toml -j 12 --record``, below), is worse than the base's
in several checks, so the base stays the layout of record for now:

The run ended::

  SIGNOFF FAIL kimberlite (not signed off): 22 passed; failed: placement, routing, drc, lvs, slack, record; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults

(record failed only on its stale pending row; the run wrote its 19 figures
to runs/signoff.csv). Against the base:

=====================================  ==================  ==================
figure (sign-off, slow corner)         fb616f0 base        fb616f0 closure
=====================================  ==================  ==================
setup slack (ns)                       -0.507              -0.175
hold slack (ns)                        +0.070 (fast)       -0.050
antenna nets                           146                 2
pins over the slew limit               100                 116
cells too far from a tap               0                   98
routing and DRC, met3 minimum area     0                   2,031 (m3.6)
LVS, GDS against the database          pass                1 met1 shape missing
core clock skew, own check (ns)        1.211               1.097
core clock insertion, own check (ns)   4.951               4.810
idle power, own check                  15.6%               15.6%
=====================================  ==================  ==================

What follows from it:

* Taps: the stage set every locked cell to PLACED after its first
  legalization, taps included, and the legalization after the global-route
  antenna repair moved taps. It now frees only the cells that it locked
  (commit 86bd313); not yet run.
* Min_Area on met3 and the missing met1 shape are not yet traced. One
  difference from the routing stage, which had neither, is that the closure
  legalized again after the global-route antenna repair, which moves cells
  under their global routes; that step is removed. The hold miss is not yet
  traced either. The hold miss (config_entry to desc_length's scan input) is one
  endpoint that the repair left at 3 ps at the flow's estimate.
* The leaves' rebalance moved the skew by 0.11 ns only: the late leaves
  mostly have no delay stage to remove, so the spread comes from the
  distribution itself.

The rerun on fb616f0
--------------------

With the taps left locked and no legalization after the global-route
antenna repair (commits 86bd313 and a7d1ab5), the closure was run again on
the same base, with 14 threads::

  closure after repair: setup -0.055 ns, hold 0.039 ns, slew violations 92, capacitance violations 1

and the fifth whole sign-off run (``signoff run signoff/kimberlite.toml -j 14
--record``) judged it::

  SIGNOFF FAIL kimberlite (not signed off): 22 passed; failed: placement, lvs; open: routing, antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

placement and lvs failed only on their stale pending rows, since removed.
Against the first closure:

=====================================  ==================  ==================
figure (sign-off, slow corner)         first closure       rerun
=====================================  ==================  ==================
setup slack (ns)                       -0.175              -0.330
hold slack (ns)                        -0.050              met
antenna nets                           2                   1
pins over the slew limit               116                 132
cells too far from a tap               98                  0
met3 Min_Area (routing, DRC m3.6)      2,031               2,054
met1 width (DRC m1.1)                  0                   4
LVS                                    1 met1 shape        pass
core clock skew, own check (ns)        1.097               1.093
idle power, own check                  15.6%               15.6%
=====================================  ==================  ==================

So the taps and the GDS shape are settled, and hold with them. The met3
minimum-area violations did not come from that legalization: the closure's
own detailed route makes them, and the routing stage's, with the same
arguments, does not. That, the slew on nets with many antenna diodes, and
the last setup paths into D1's read address remain.
