Closure
=======

``flow/closure.tcl`` takes the routed base, extracts it, and repairs it in
one session: it rebalances the clock leaves on the extracted arrivals at the
slow corner, buffers SRAM inputs whose drivers are far or that are over the
antenna ratio, repairs slew, capacitance, setup and hold, legalizes with the
unchanged cells locked, and then routes every signal net again, globally and
in detail, with antenna rounds on the global and the detailed route. It
writes the fill stage of the ``closure`` variant, which the flow's final
report and GDS steps finish. ``flow/repair.tcl`` then fixes the misses of
that new route by ECO on it, with only the changed nets routed again, and
writes the ``repair`` variant: the layout of record since commit f2e25b2
(section Second closure and the repair stage).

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

Minimum-area patches, sign-off's extraction and sizing
------------------------------------------------------

The met3 minimum-area violations were traced to the extraction, not to the
router. The routing stage's database carries 9,016 minimum-area patches
(``RECT`` shapes in the wires); an incremental detailed route on it keeps
all of them, but ``extract_parasitics`` on the same database leaves none::

  rects before: 9016
  rects after extract: 0

It rewrites every wire in order on the way and drops the patches, and the
closure extracted once more before writing its database. It now writes
first and extracts after. On the next closure layout (below, first run)
the routing and DRC checks found nothing, and failed only on their stale
pending rows.

The closure also extracted with the platform's rule file, while sign-off
uses the kit's maximum and minimum decks for the slow and fast corners,
with the kit's via resistances. With the kit's decks the setup figure
before repair is sign-off's own (-0.507 ns on the fb616f0 base, against
-0.238 ns with the platform's).

Two runs on the fb616f0 base (8 threads each) then showed how a repair in
this session goes wrong. A net that a new buffer makes has no extracted
parasitics, so the resizer sees it as free wire:

* With ``repair_design -slew_margin 50`` the resizer changed 6,223 cells and
  put ``clkbuf_1`` repeaters on nets of 500 um. Routed, one drove 322 fF
  with a 5.9 ns slew, 342 pins were over the slew limit and 45 over their
  capacitance limit, and setup was -0.446 ns (sign-off's timing group).
* The stage now sizes up the driver of every pin within 20% of the slew
  limit or over its capacitance limit, and repairs setup by sizing and pin
  swaps only. On the same base that changed 161 cells, and the route gave
  setup +0.117 ns, hold +0.048 ns and 39 pins over the slew limit, the
  worst 1.316 ns (its own extraction with the kit's decks).

The clock rebalance now works on the units' top wires first, then on the
leaves, against the median: 12 delay stages left the top wires and 61 the
leaves on that base. Run on the fifth run's layout alone, it moved the
latest core clock arrival from 4.817 to 4.144 ns and the spread from 1.09 to
0.40 ns, with the new nets unextracted.

Antennas: three rounds after detailed routing left 3 nets. The SRAM inputs
among them get two more diodes each round, since repair_antennas leaves any
net that has a diode (GRT-0243). Going further, a threshold of 65% of the
slew limit with a ``buf_8`` for drivers that have no larger size was tried
on the 757dc97 base in a session of its own: the buffer's driver kept the
whole net's extracted load, so the same nets were buffered again in each
round and setup fell from -1.94 to -2.51 ns. That version was not used.

The 757dc97 base
----------------

The base of commit 757dc97 (the RTL of 9446a6b, the clock tree of runs
record Clock tree) came out of routing at -1.940 ns, on the deframer
pipeline gate's enable (its unit gate now takes the clock at 0.67 ns, since
the tree has one root stage). The closure (commit 95ff943, 8 threads) then
reported::

  closure before repair: setup -1.940 ns, hold 0.062 ns, slew violations 98, capacitance violations 4
  Closure: clk top wires against a median of 3.707 ns, 8 delay stages removed, 3 wires delayed
  Closure: slew and capacitance round 0, 73 drivers, 65 sized up
  Closure: 386 new or resized cells, 60251 nets routed again
  closure after repair: setup -0.067 ns, hold 0.029 ns, slew violations 49, capacitance violations 0

and the sixth whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``)
judged it::

  SIGNOFF FAIL kimberlite (not signed off): 24 passed; failed: routing, drc; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

routing and drc failed only on their pending rows, which are now removed:
the router's check and the DRC deck found nothing. What stays open:

=====================================  ==================  ==================
figure (sign-off, slow corner)         fb616f0 closure     757dc97 closure
=====================================  ==================  ==================
setup slack (ns)                       -0.330              -0.067
hold slack (ns)                        met                 +0.029 (fast)
antenna nets                           1                   1
pins over the slew limit               132                 49
met3 Min_Area (routing, DRC m3.6)      2,054               0
core clock insertion, own check (ns)   4.817               4.129
core clock skew, own check (ns)        1.093               0.615
idle power, own check                  15.6%               16.4%
=====================================  ==================  ==================

The repair stage (``flow/repair.tcl``) then tried the last misses by ECO on
the closure's routing, with only the changed cells' nets routed again: 9
drivers sized up, 6 cells sized for setup, diodes at the SRAM inputs, 18
cells and 35 nets changed. Its run of the sign-off timing and layout groups
gave setup -0.020 ns and 38 pins over the slew limit, but two SRAM input
nets whose wires its antenna rounds had removed came out partly routed::

  fail ss_100C_1v60: 2 of 60311 loaded nets have no or partial parasitics (unrouted or open?): u_injector/u_hold_queue/u_q1/net10412, u_statistics/u_s1/net14283

so the run was stopped and the closure layout stays the base of record. The
diodes that the closure and the repair add beside SRAM inputs after routing
did not change the checker's required ratio from one round to the next
(7485.92 for Q1's din0[12] in both), so they are not counted either; why is
not yet traced.

Second closure and the repair stage
-----------------------------------

The three misses of the 757dc97 closure were read from its database, with
its own extracted parasitics at the slow corner:

* Antenna: Q1's din0[21] is driven by a repeater 450 um away, above the
  macro, and the pin sits on the macro's lower edge, so the net crosses the
  macro on met4. Its side-area ratio (12,139.6) is over what any number of
  diodes allows: the required ratio grows with diode area only up to
  11,600. 375 of the 554 SRAM input pins have their driver 300 um away or
  more. Reading the diode counts also showed why they piled up: the layout
  carried 8,695 diodes, up to 130 on one net, left from each repair round of
  the routing stage and the closure.
* Slew: about ten nets, all beside the deframer's SRAMs and the channel
  table. With every diode taken out, 20 of the 49 pins were still over, so
  the diodes are not the cause; the rerouted wires are (a channel-table
  register's output, 135 um between its pins, had 90 fF of wire).
* Setup: the channel table's written gate takes its clock on the gated
  branch at 2.75 ns, a nanosecond before the input stage's registers that
  launch its enable, and one ``clkbuf_1`` delay stage stood between its
  output and its sinks' buffer.

The closure now (commit f2e25b2) removes the routed base's diodes, gives
every SRAM input whose driver is more than 300 um away (or that is over the
ratio without diodes) a buffer beside the pin, sizes the free clock
branch's ``clkbuf_16`` to their load, moves the delay stage of a gate whose
enable has less than 0.1 ns of slack in front of the gate's clock pin, and
sizes drivers within 30% of the slew limit (20% before). A trial of the
gate step on the 757dc97 closure took the written gate from -0.067 to
+0.101 ns. Two versions of the free-branch sizing were run through the
whole closure on the 757dc97 base (8 threads each, flow's extraction with
the kit's decks)::

  by load (clkbuf_4 under 40 fF, clkbuf_8 under 120 fF), 58 buffers:
  closure after repair: setup -0.034 ns, hold 0.006 ns, slew violations 39, capacitance violations 0
  within 20 ps more delay at the loads, 69 buffers:
  closure after repair: setup -0.211 ns, hold -0.002 ns, slew violations 47, capacitance violations 1

Both removed 6,271 diodes, buffered 408 SRAM inputs (48 of them over the
ratio without diodes) and left no antenna violation after two rounds. The
second's worst path was the deframer pipeline gate's enable, through an
``o21ai_4`` at its largest size with 1.53 ns of slew; the first rule is
kept.

The rerouted nets that broke the slew limit were within it before the new
route, so no margin in the closure catches them all. The repair stage
(``flow/repair.tcl``, on the closure's routing with its extracted
parasitics) now takes them: it sizes each driver of a pin within 15% of
the limit until its net is within that, gives a ``buf_16`` beside the
driver to a register or a driver at its largest size (when its setup slack
is 0.3 ns or more, or its net is over the limit itself), repairs setup by
sizing with the registers and clock gates held and hold by buffers, and
routes only the changed nets again. The new net behind such a buffer is
given the old net's wire capacitance, since it has no extracted wire in the
session: without that, a buffer on the core reset's distribution looked
free and cost 0.17 ns once routed. Three versions ran on the by-load
closure:

==========================================  ========  ========  =====  ======
repair stage version                        setup ns  hold ns   slew   clocks
==========================================  ========  ========  =====  ======
sizing only                                 +0.070    +0.044    12     --
buffers, no load on their nets              -0.170    +0.044    0      --
buffers with load, registers sized          +0.039    +0.044    0      fail
buffers with load, registers held (record)  +0.015    +0.044    0      pass
==========================================  ========  ========  =====  ======

(setup, hold and slew pins from the stage's own extraction; clocks from
sign-off). The third was judged by a whole sign-off run (development
copy): 28 checks passed, antenna, slack, electrical, routing, DRC and LVS
among them, and clocks failed on 3 clock pins with 183 ps of slew at the
typical corner (limit 150 ps), the leaf nets of two channel-table
registers that the stage had sized and whose clock nets it had routed
again. The stage now holds every register and clock gate at its size, and
its run of sign-off's parasitics, clocks, electrical and slack groups on
the fourth version passed all four (setup +0.0146 ns, hold +0.0437 ns).

A step that removed the delay stage in front of clock leaves late by more
than 0.25 ns was tried in the repair stage as well, for the skew that the
new route leaves (runs record Clock tree): the resizer's buffer removal
inside the incremental global route stopped at the second leaf::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

and it is not in the stage.

The seventh whole sign-off run
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a checkout of commit dcd9a84,
with the routed base of 757dc97 kept (its inputs are unchanged), rebuilt the
closure and the repair (8 threads; the closure's log matched the
development run's line for line) and judged the repair layout::

  closure after repair: setup -0.034 ns, hold 0.006 ns, slew violations 39, capacitance violations 0
  repair after: setup 0.015 ns, hold 0.044 ns, slew violations 0, capacitance violations 0
  SIGNOFF PASS kimberlite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure (sign-off, slow corner)         757dc97 closure     dcd9a84 repair
=====================================  ==================  ==================
setup slack (ns)                       -0.067              +0.015
hold slack (ns)                        +0.029 (fast)       +0.044
antenna nets                           1                   0
pins over the slew limit               49                  0
clock pin slew, typical (ps)           127                 pass (limit 150)
cell area (um2)                        843,261             836,743
=====================================  ==================  ==================
