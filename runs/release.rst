Release runs
============

A release run builds both revisions from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``. The first
two ran every flow step at 8 threads. From commit dfe1783 the flow pins
placement through the closure at 6 threads and the rest at 8, the counts
that the layout of record was built with.

First release run (508535c)
---------------------------

It started from a clean checkout of commit 508535c. Synthesis, the
floorplan, placement, the clock trees and global and detailed routing ran
through (the placed database came out bit for bit as the development
runs' placement). The routed base's own figures, with sign-off's deck at
the slow corner, were a core clock latest sink of 3.673 ns and 0.661 ns of
skew, with 21 clock-tree pins over 1.0 ns at the injector's rule unit, whose
top wire the routing stage's incremental routes had put on met1.

The closure stage of that commit then stopped twice:

* With the rebalance on the closure's own global route as written in
  25ab755, ``remove_buffers`` crashed OpenROAD in its second leaf round
  (SIGSEGV in ``GlobalRouter::removeNet``). ``make handoff``, which the run
  script calls next, rebuilt the closure and crashed at the same point.
* With stages only added in those rounds (commit 49dcd59), the same
  build's closure reached detailed routing, which stopped on congested
  guides (DRT-0352).

Commit abec265 removes that rebalance again, and commit 5d5e37e runs the
repair stage twice. Neither touches a stage up to the routed base, whose
inputs are the same in 508535c and abec265, so the run was continued in the
same build folder from its routed base with ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff`` on a checkout of abec265.

The continued run ended in the repair stage. The closure left the layout
further from closure than the development closure of 25ab755 had::

  closure after repair: setup -0.595 ns, hold -0.024 ns, slew violations 94, capacitance violations 1
  closure after repair: tracker loop setup 0.593 ns

and its own clock-tree check read 3.749 ns latest, 0.756 ns of skew and 16
clock-tree pins over 1.0 ns (runs record Clock tree). The repair stage's
first pass sized 15 drivers, buffered 16 and repaired by sizing, which left
setup worse before its new routes::

  Repair: 31 drivers near the slew limit, 15 sized up, 16 still over 0.85 ns
  Repair: 16 registers or drivers at their largest size get a buffer
  repair before routing: setup -0.716 ns, hold 0.031 ns, slew violations 26, capacitance violations 1
  Repair: 100 new or resized cells, 245 nets routed again

Its detailed route of those nets passed, and the antenna round's route
after the antenna repair stopped on congested guides::

  [ERROR DRT-0352] Input route guides are congested.
  Error: repair.tcl, 185 DRT-0352

``make handoff``, which followed, began the same repair again and was
stopped. So the release run judged neither revision: no sign-off run, own
check, change-order layout or hand-off view was made from it, and release
1.0 is not made. The layout of record stays the repair layout of dcd9a84,
and ``make signoff`` on this flow stops in the repair stage on this
build. Not run: the sign-off runs of both levels, the own checks, the
change order's layout and its checks, ``make handoff`` and
``signoff run --release``.

Second release run (7152873)
----------------------------

The second release run started from a clean checkout of commit
7152873 (the repair stage's buffer half way to distant loads and the
antenna rounds with ``-allow_congestion``) with an empty build folder,
before the trials below had shown what else the repair stage needed. Its
stages came out as the first run's: the closure's first and last lines
(-1.766 ns, 118 slew pins; -0.595 ns, 94) and the repair passes' lines are
the same as those of the first run and of the trials below, as expected at
a fixed thread count. Both repair passes completed their antenna rounds,
so the flow no longer stops there, and the stage ended at::

  repair after: setup -0.636 ns, hold 0.032 ns, slew violations 47, capacitance violations 1

The second pass had timed the first pass's 28 buffered nets with the first
pass's estimate (below), so this layout misses setup and slew.
Its sign-off lanes then ran beside the development layout's sign-off
(below), and the kernel's out-of-memory killer ended both of its sign-off
runs (the ``signoff`` processes held 8 and 10 GB; two levels of each
layout were being judged at once in 47 GB). Before that, the base's run
had failed two checks::

  FAIL  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 54 pins over; worst slew_buffer26058/A 3.085 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 3 pins over; worst place17640/X 514.4 fF (at most 353.4)
  FAIL  slack        35 of 36 items passed
        fail setup/func/ss_100C_1v60: -0.38879 ns (at least 0), u_deframer/input_channel[7]$_DFF_P_/Q
        to u_deframer/u_d1/u_macro/addr1[5]; 13 of 33794 endpoints miss

and passed lock, design, size, structure, bench, coverage, crossings,
equiv, grid, antenna, placement, macros, gatesim, parasitics, corners and
power; the change order's run had passed its first ten checks. The own
checks of both revisions ran: floorplan, four-state and scan shift pass,
and the clock-tree check fails at the slow corner (core latest 3.749 ns,
skew 0.756 ns, 16 clock-tree pins up to 1.074 ns, and in shift mode the
port registers 0.424 ns from the mean). The change order's ECO placed its
33 cells with no base cell moved. ``make handoff`` then wrote the views of
both revisions. So this run judged both revisions as failing but did not
finish either sign-off run; the miss of its own resource plan (a second
full sign-off beside it) is why. ``signoff run --release`` was not run.

Repair passes on the first run's closure (development)
------------------------------------------------------

The first run's closure database (abec265's closure on the routed base of
508535c) was repaired again in a development build folder of its own, one
pass after another, each from the one before, with the repair script as it
changed over these trials (8 threads; the third to fifth passes 4). The
figures are each pass's own report and, marked "read", a session that reads
the pass's database and extraction with the ``func`` constraints at the
slow corner and nothing else.

====  ====================  ====================  =======  =========
pass  repair script         setup ns              hold ns  slew pins
====  ====================  ====================  =======  =========
1     7152873               -0.334 (read -0.439)  +0.030   92
2     7152873               -0.636 (read -0.389)  +0.032   47
2     a5e75c0, from pass 1  -0.049                +0.031   29
3     a5e75c0               +0.065                +0.031   16
4     46b4368               +0.077                -0.012   0
5     46b4368               +0.100                +0.033   0
====  ====================  ====================  =======  =========

What the trials showed:

* DRT-0352 no longer stops the antenna rounds: with ``-allow_congestion``
  on the antenna repair, every pass above completed its antenna rounds.
* Detours. Nets routed again inside the deframer's channel between D1 and
  D0, where the channel table sits, take long detours. The first pass's
  buffer for the channel register ``u_deframer/input_channel[7]`` stands
  245 um from the register, and the new net's guides span 41 to 600 um by
  55 to 979 um, round D1: 0.47 pF, 1.96 ns of slew. The closure's own full
  route had done the same to the pipeline enable (0.26 pF between pins
  240 um apart). A first pass with 5% in place of the layer adjustments on
  met2 to met4 reported -0.131 ns in its own session and read -2.910 ns,
  with the same kind of detour on ``input_channel[0]``; it is not kept.
* The first pass's wire loads on new nets (``set_load``) went into its
  written constraints, and a net's ``set_load`` takes precedence over its
  parasitics in OpenSTA. The second pass, the change order and the final
  report therefore timed those 28 nets with the first pass's estimate:
  ``input_channel[7]`` read 0.10 pF in the second pass against 0.45 pF
  extracted, and was left at -0.39 ns. The passes' own "after" lines were
  wrong the same way (-0.334 ns reported, -0.439 ns read). From a5e75c0 the
  loads stay out of the written constraints and each pass's result is
  timed in a session of its own.
* The remaining 16 slew pins after the third pass were on the clock tree:
  the top wires from the rule unit's and the tracker's gates beside the
  clock pin run about 1.7 mm to their first level, and read 1.03 to 1.08 ns
  once routed in detail, against 0.76 ns on the global route. From 46b4368
  such a net gets a clkbuf_16 half way (two nets in the fourth pass), and
  the repair stage runs three passes.
* The hold miss of the fourth pass (-0.012 ns) came with the two clock
  repeaters, whose sinks moved after the pass's hold repair; the fifth
  pass repaired it, with no slew or capacitance pin left. That layout's
  sign-off run is in the next section but one.

Placement density (development)
-------------------------------

The detours come from routing congestion in the deframer's channel: the
routed base's global route needed eight extra rip-up iterations to remove
its overflow, and the congestion map of the closure is red over the
channel table. The cells take about 16% of the core outside the macros,
but the placer packs the channel table at its target density of 0.55. A
development build placed the same floorplan (the first run's) at a target
density of 0.40, 6 threads, and ran it through the routed base and the
closure; the figures of the first release run's base are in brackets.

* Global route: 5 extra iterations (8), no overflow, 6,235,978 um of wire
  (6,102,415 um), setup +0.03 ns after its repair (-0.07 ns). Clock tree on
  the global route, slow corner: core latest 3.628 ns (3.576), mean 3.331
  ns (3.334), skew 0.485 ns (0.450); AXI latest 3.337 ns (3.380).
* Detailed route: 18,903 violations after the first iteration (52,261).
* Routed base, sign-off's extraction at the slow corner (the closure's
  first lines): setup -0.015 ns (-1.766), hold +0.021 ns (+0.056), one
  slew pin (118), no capacitance pin (3). Own clock check on it: core
  latest 3.621 ns (3.673), skew 0.549 ns (0.661), worst clock-tree slew
  0.813 ns (21 pins over 1.0 ns); AXI latest 3.247 ns.
* Closure (the flow's closure stage on that routed base, 6 threads): its
  own lines read::

    closure after repair: setup 0.239 ns, hold 0.061 ns, slew violations 0, capacitance violations 0
    closure after repair: tracker loop setup 0.609 ns

  against -0.595 ns, 94 slew pins and a loop of 0.593 ns on the first
  run's closure. Own clock check on the closure, slow corner: core latest
  3.589 ns (3.749), mean 3.286 ns, skew 0.478 ns (0.756), worst clock-tree
  slew 0.786 ns; the latest sink is the hold queue's
  ``write_delay[0]``, 89 ps over the limit.
* Repair stage, three passes with the repair script of 46b4368 (8
  threads): the first pass buffered one channel register
  (``update_channel[6]``, 0.94 ns of slew, loads 416 um away) and repaired
  the antennas that its route left; each pass ends at::

    repair after: setup 0.238 ns, hold 0.061 ns, slew violations 0, capacitance violations 0
    repair after: tracker loop setup 0.701 ns

  The loop keeps the 0.6 ns that the plan holds for the change order.
* Sign-off: ``make signoff SIGNOFF_FLAGS=--record`` on a checkout of
  1274d79 over that build folder (its stages made up to date, so that make
  rebuilt none of them) ended::

    SIGNOFF PASS kimberlite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  with setup +0.238 ns (slow corner), hold +0.052 ns (fast corner), no
  slew, capacitance or antenna miss, DRC and LVS clean. The own checks:
  floorplan, four-state and scan shift pass; the clock-tree check fails
  only the core clock's insertion at the slow corner, 3.589 ns in both
  modes, with 0.478 ns of skew; idle power passes at 7.6% of full load (3.943 against 51.569 mW of cells). The change order's layout, made by the
  same ``make signoff``, ended ``SIGNOFF PASS kimberlite_eco: 30 passed``
  (runs record Change order layout), and its own checks match the base's.
  ``make signoff`` itself ended ``FAIL signoff: own-checks
  eco-own-checks``, for the clock-tree check of each revision.

Commit 1274d79 sets the target density to 0.40. This layout is the layout
of record (README). It is a development build,
not a release run: its synthesis and floorplan are the first run's, its
stages ran by hand with the flow's recipes, and at 6 threads where a
release run uses 8.

Third release run (dfe1783): release 1.0
----------------------------------------

The third release run started at 17:27 UTC from a clean checkout of commit
dfe1783 with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
and then ``make handoff``. A CI run of the same commit shared the machine
during its first hour, and nothing else ran beside its sign-off lanes.

The flow's own log gives a SHA-1 for each stage's database, and up to the
routed base these are those of the layout of record's development build
(section Placement density), for example::

  3_3_place_gp                    2533           1104 540c6e5d74f90ca13590
  4_1_cts                          749           1431 0526ef72c235592e58bb
  5_2_route                       1763           5394 6b32f84c92c18fd99f3d

The global route's database differs from the development one in 20 bytes,
since it keeps a path under the checkout's folder, and its global-route
parasitics at both corners are the same byte for byte. The closure's log
and each repair pass's report are the development build's line for line,
apart from run times, and both sign-off reports give the same figures as
the development build's, apart from the bench's run time. The final GDS of
each revision differs from the development build's only in the library's
and the structures' timestamps (574 and 575 records; compared record by
record with a short Python reader), and the slow corner's sign-off SPEF
only in its date. So this run rebuilt the layout of record from committed
files.

=====================================  ==========  =====================
step                                   end (min)   result
=====================================  ==========  =====================
synthesis, floorplan                   6
placement                              54          density 0.40
clock trees, global route              81          no overflow
detailed route, base GDS               116         0 router violations
closure                                168         +0.239 ns, 0 slew pins
repair, three passes                   198         +0.238 ns, loop +0.701
change order's layout                  213         36 cells added
sign-off, base                         224         SIGNOFF PASS, 29 passed
sign-off, change order                 245         SIGNOFF PASS, 30 passed
own checks of both, ``make signoff``   262         clock-tree check fails
hand-off views of both revisions       269         written
=====================================  ==========  =====================

The sign-off runs ended::

  SIGNOFF PASS kimberlite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kimberlite_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.238 ns at the slow corner and hold +0.052 ns at the fast
corner for the base (+0.236 and +0.052 ns for the change order), no slew,
capacitance or antenna miss, DRC and LVS clean, cell area 908,443 um2 and
a power figure of 116.0 mW. ``--record`` wrote runs/signoff.csv with no
change. The own checks of both revisions ran in the same make: floorplan,
four-state, scan shift (8 chains, 13,424 flops in the base and 13,425 in
the change order) and idle power (7.6% of full load, 3.943 against
51.569 mW) pass, and the clock-tree check fails the core clock's insertion
at the slow corner in both modes::

  FAIL clock_tree: core_clk func ss_100C_1v60: insertion, latest 3.589 ns over the limit of 3.5 ns
  FAIL clock_tree: core_clk shift ss_100C_1v60: insertion, latest 3.589 ns over the limit of 3.5 ns

so ``make signoff`` ended ``FAIL signoff: own-checks eco-own-checks``.

``make handoff`` then wrote the views of both revisions (GDS, abstract LEF,
netlist, SDC by mode, and SPEF and Liberty at each corner), each corner in
an OpenROAD session of its own, and every session reported its views
written. The run ended 269 minutes after it started. The views are the
development build's byte for byte (Liberty, LEF and netlist compared), and
each corner's Liberty carries its own corner's delays: ``vd_valid`` leaves
``clk`` after 4.189 ns in the slow view and 1.463 ns in the fast view, at
the smallest load. The ``clk`` pin reads 55.3, 56.1 and 55.9 fF at the
slow, typical and fast corners in both revisions.

This run is release 1.0. Both levels passed the sign-off command, but the
own clock-tree check fails and its row stays in signoff/pending, so the
condition for a release run of the sign-off command (both levels passed
and nothing pending) is not met. To learn whether its release bars add a
miss, ``signoff run signoff/kimberlite.toml --release -j 6`` was run on
this build afterwards, with an output folder of its own, beside a CI run.
It ended::

  SIGNOFF PASS kimberlite: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check passing against runs/signoff.csv. The change order's
configuration, run the same way at 8 threads, ended::

  SIGNOFF PASS kimberlite_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off command does not read the project's own key, so its verdict says nothing
about the clock-tree check, and the design stays not signed off as a whole.
Its mutants check reported the same three survivors as the recorded run
(README, Status).

Fourth release run (6377b89): release 1.1
-----------------------------------------

The fourth release run started at 02:18 UTC from a clean checkout of commit
6377b89 (the flow with the clock trim in a fourth repair pass) with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff``. The development build's sign-off runs, its hand-off and release
bars, and a CI run of the same commit shared the machine during its first
two and a half hours.

It rebuilt the layout of record of the development build exactly. Its
stage databases equal the release build of dfe1783's up to the third
repair pass, and the trim pass's database and netlist equal the
development build's, by the SHA-1 of each file::

  2_floorplan.odb               7dcada754d0d  (release run of dfe1783: 7dcada754d0d)
  3_place.odb                   07ad0a37dd70  (07ad0a37dd70)
  4_cts.odb                     0526ef72c235  (0526ef72c235)
  repair_third/6_1_fill.odb     e5115c552002  (development build: e5115c552002)
  repair/6_1_fill.odb           1316996a1181  (1316996a1181)
  repair/6_final.v              13f6ec3d8546  (13f6ec3d8546)

The closure's log and the trim pass's lines are the development build's
line for line, apart from run times and paths, the trim pass's slow-corner
extraction differs only in its header, and the figures that
``--record`` wrote to ``runs/signoff.csv`` are the committed ones, value
for value.

=====================================  ==========  =====================================
step                                   end (min)   result
=====================================  ==========  =====================================
synthesis, floorplan                   3
placement                              47          density 0.40
clock trees, global route              72          no overflow
detailed route, base GDS               98          0 router violations
closure                                146         +0.239 ns, 0 slew pins
repair, three passes                   175         +0.238 ns, loop +0.701
trim pass, layout of record            189         113 stages out, +0.302 ns, loop +0.701
change order's layout                  212         36 cells added, none moved
sign-off, base                         220         SIGNOFF PASS, 29 passed
own checks of the base                 240         all pass, latest sink 3.467 ns
sign-off and own checks, change order  260         SIGNOFF PASS, 30 passed; all pass
hand-off views of both revisions       264         written, the development build's
=====================================  ==========  =====================================

The sign-off runs ended::

  SIGNOFF PASS kimberlite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kimberlite_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and the own checks of both revisions passed: four-state simulation, scan
shift through every chain, the clock-tree check at every corner and mode
(core clock 3.467 ns latest at the slow corner in the base and 3.468 ns in
the change order, skew 0.512 ns) and idle power (7.6%). ``make handoff``
then wrote the views of both revisions, and the Liberty view of each
corner equals the development build's byte for byte (``clk`` pin 60.5,
61.5 and 61.3 fF). Commit 6377b89 is release 1.1.

Fifth release run (19380ed)
---------------------------

The fifth release run started from a clean checkout of commit 19380ed
(release 1.2's clock tree) and had reached the repair stage's first pass
(setup +0.192 ns and hold +0.061 ns before routing) when the machine it ran
on was replaced. Its build folder did not survive, so it has no result,
and 19380ed was never tagged.

Sixth release run (26baf63)
---------------------------

The sixth release run builds the hold queue's mend (commit 26baf63: the
15-bit tick counter and due tick, and the offset window between ``clk``
and ``aclk`` in the constraints) with the clock tree of 19380ed. It started
at 19:55 UTC on 2026-12-29 from a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``.
CI of the same commit shared the machine for its first 70 minutes. The
steps so far, read from the flow's logs:

=====================================  ==========  =====================================
step                                   end (min)   result
=====================================  ==========  =====================================
synthesis, floorplan                   8
placement                              68
clock trees                            94          latest sink 3.664 ns at the tree stage; 372 hold buffers
global route                           119         no overflow
detailed route, base GDS               180         0 router violations
closure                                299         +0.077 ns, hold +0.050 ns, 4 slew pins, loop +0.542 ns
=====================================  ==========  =====================================

The closure's repair started from setup +0.008 ns, hold +0.031 ns and a
loop margin of +0.410 ns. The repair stage's three passes ended at 01:46
UTC (231 minutes after the closure began) and the trim pass began. Its
lines, from the repair log::

  Clock trim: latest sink 3.573 ns after 262 rounds (target 3.40 ns)
  Clock trim: latest sink 3.640 ns (u_injector/g_rule[11].u_rule/seq_high[18]$_DFFE_PP_/CLK) on the extraction of routed round 0 (target 3.40 ns, tolerance 0.03 ns)
  Clock trim: latest sink 3.640 ns after 300 rounds (target 3.40 ns)
  Clock trim: latest sink 3.640 ns (u_injector/g_rule[11].u_rule/seq_high[18]$_DFFE_PP_/CLK) on the extraction of routed round 1 (target 3.40 ns, tolerance 0.03 ns)

The latest sinks lie in the rule unit. The log has 291 "no edit left"
lines for the injector's sinks over the pass (70 for the tracker's, 73 for
the deframer's), so no delay stage is left to take out ahead of them. The tree
stage had already put the latest sink at 3.664 ns. On this layout the
clock insertion therefore misses the 3.5 ns limit by about 0.14 ns at the
slow corner, unless the sign-off extraction reads it lower, and the own
clock-tree check will fail. The tree stage's balance lines show where it
comes from::

  Clock balance clk: clock_u_injector_u_rules_gate_u_cell_top_321238 mean 3.664 ns
  Clock balance clk: clock_u_tracker_u_tracker_gate_u_cell_top_820902 mean 3.749 ns

Those top branches of the rule unit's and the tracker's gates were late
at the tree stage, above the balance target, so the balancing added no
delay to them. The tracker's latest sinks ended at or below 3.640 ns after
the trim, but the trim has no edit left ahead of the rule unit's. The fix
belongs in the tree stage (a clone of the gate nearer those sinks, or
stronger top buffers on those branches) and was not tried in this session.
At 03:02 UTC the trim's last round was running, and the change order's
layout, the sign-off runs, the own checks and the hand-off views were still
to come. The run was stopped there, with the session that had started it,
so it has no sign-off result and 26baf63 was never tagged.

Seventh release run (a2ccad8)
-----------------------------

The seventh release run builds commit a2ccad8: the RTL and constraints of
26baf63 with unit gate clones for the four latest top wires at the tree
stage (runs record Clock tree, section Unit gate clones at the tree stage),
routing and the later stages at twelve threads, and stages that follow the
checksums of their inputs. It started at 19:12 UTC on 2026-12-30 from a
clean checkout with ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff``.

Its build folder was not empty. Synthesis, the floorplan and placement
were taken over from the sixth release run's build folder (results, logs,
reports and objects of those stages, and the SRAM views), and their input
stamps were written from the checkout and dated before those results, so
that the flow started at the tree stage. Their inputs are the same files
as at 26baf63 except for the implementation constraints, whose clock
comment changed in a2ccad8; the comment is not read by synthesis. Every
stage from the tree on ran in this run. CI of a2ccad8 shared the machine
for its first 80 minutes. The steps, read from the flow's logs:

=====================================  ==========  ==========================================
step                                   end (UTC)   result
=====================================  ==========  ==========================================
clock trees                            19:35       latest sink 3.484 ns at the tree stage (four gate clones); 324 hold buffers
global route                           19:55       no overflow
detailed route, base GDS               20:37       0 router violations
closure                                21:49       setup +0.301 ns, hold +0.054 ns, no slew or capacitance miss; loop +0.451 ns
repair passes 1 to 3                   22:26       no edit; loop +0.574, +0.480, +0.494 ns; core latest sink 3.520 ns
trim pass, routed rounds 0 and 1       23:18       latest sink 3.543 and 3.542 ns (the rule unit's)
=====================================  ==========  ==========================================

The closure's repair started from setup -0.186 ns, hold +0.039 ns, one slew
pin and a loop of +0.499 ns. The trim's lines, from the repair log::

  Clock trim: latest sink 3.520 ns after 70 rounds (target 3.40 ns)
  Clock trim: latest sink 3.543 ns (u_injector/g_rule[11].u_rule/seq_high[18]$_DFFE_PP_/CLK) on the extraction of routed round 0 (target 3.40 ns, tolerance 0.03 ns)
  Clock trim: latest sink 3.542 ns (u_injector/g_rule[11].u_rule/seq_high[18]$_DFFE_PP_/CLK) on the extraction of routed round 1 (target 3.40 ns, tolerance 0.03 ns)

The trim cloned the verdict queue's gate, its one clone of the pass, and
then had no edit left ahead of the rule unit's sinks. Their path, traced on
the third repair pass's database with its slow extraction: clock pin to the
rule unit's gate clone 0.28 ns, clone 0.43 ns, top buffer 0.55 ns, repeater
0.75 ns (26 level-one loads on a 1,100 um net), level-one ``clkbuf_4``
0.64 ns (240 um, input slew 0.54 ns), level 0 0.41 ns, leaf gate 0.46 ns.
With that level-one buffer as ``clkbuf_16`` and the same extracted wires,
the sink read 3.316 ns instead of 3.520 ns. Commit 1882984 lets the trim
size up such a buffer (flow/clock_trim.tcl). The run was stopped at 23:19
UTC in the trim's third routed round, its checkout was brought to 1882984,
and ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` started
again at 23:20 UTC. The input stamps of every stage before the trim pass
were unchanged, so only the trim pass and what follows it ran again. This
run's layout is thus that of commit 1882984, built from a2ccad8's stages up
to the third repair pass, whose inputs are the same files at both commits.

In the restarted trim pass (1882984) the trim sized up sixteen of the rule
unit's level-one buffers, one of the free branch's and two of the channel
table's level-two buffers, each read 0.09 to 0.20 ns earlier at its sink
in the trim's own timing, took out two delay stages, and ended its rounds
at 3.498 ns. The extraction of its routed rounds read otherwise::

  Clock trim: latest sink 3.498 ns after 85 rounds (target 3.40 ns)
  Clock trim: latest sink 3.565 ns (u_injector/g_rule[11].u_rule/seq_high[18]$_DFFE_PP_/CLK) on the extraction of routed round 0 (target 3.40 ns, tolerance 0.03 ns)
  Clock trim: latest sink 3.564 ns (u_injector/g_rule[11].u_rule/seq_high[18]$_DFFE_PP_/CLK) on the extraction of routed round 1 (target 3.40 ns, tolerance 0.03 ns)

The same sink that the trim read at 3.316 ns after its first sizing reads
3.565 ns routed, 0.02 ns later than before the sizing. Its path, traced on
the repair layout with the pass's slow extraction, against the trace
before the trim:

=====================================  ==========  ==========
stage                                  before      after
=====================================  ==========  ==========
clock pin to the gate clone's input    0.281       0.296
gate clone                             0.432       0.438
top buffer                             0.548       0.555
repeater (26 level-one loads)          0.745       0.892
level-one buffer                       0.638       0.575
level 0                                0.414       0.346
leaf gate                              0.462       0.462
sink                                   3.520       3.564
=====================================  ==========  ==========

The sixteen sized level-one buffers all hang on the one repeater's
1,100 um net, and their larger inputs raised the slew at its loads from
0.54 to 0.77 ns and its stage by 0.15 ns, more than the level-one and
level-zero stages gained. The trim read each sizing alone, with the
repeater's load of that moment, and its readings did not add up to that
rise. The sizing edit therefore does not help this branch; the repeater's
net itself needs splitting at the tree stage, which was not tried in this
session. The run went on to the sign-off lanes.

The base lane's sign-off run ended ``SIGNOFF PASS kimberlite: 29 passed``
(not applicable: frozen, rebuilt, levels, faults, record), and its own
clock-tree check failed at the slow corner::

  FAIL clock_tree: core_clk func ss_100C_1v60: insertion, latest 3.564 ns over the limit of 3.5 ns
  FAIL clock_tree: core_clk shift ss_100C_1v60: insertion, latest 3.564 ns over the limit of 3.5 ns

At 01:55 UTC on 2026-12-31 the change order's lane (its ECO read setup
+0.243 ns and hold +0.023 ns after its slew step) and the hand-off views
were still running; their results are not in this record.


Eighth release run (d0d867e)
----------------------------

The eighth release run builds commit d0d867e: the RTL and constraints of
26baf63, the tree of a2ccad8 with the far wires' loads sized together
(runs record Clock tree, section Far wires at the tree stage), and the trim
without 1882984's buffer sizing. Its checkout started from an empty build
folder: ``make place`` ran from 06:44 UTC on 2026-12-31 at commit 0f38050,
whose synthesis, floorplan and placement inputs are the same files as at
d0d867e, and the checkout was then brought to e382bc3, whose ``make signoff
SIGNOFF_FLAGS=--record`` (then ``make handoff``) started at 09:06 UTC. It
was stopped at 09:22 in its tree stage, since the group sizing read every
wire above the sizing target at about 75 s a wire, and started again at
09:24 on d0d867e, which reads only the wires above the top wires' 90th
percentile. The input stamps of synthesis, the floorplan and placement did
not change between these commits, so every run began at the tree stage
from that placement. Tree-stage trials ran beside it in scratch folders,
and CI of d0d867e from 10:14. The steps, read from the flow's logs:

=====================================  ==========  ==========================================
step                                   end (UTC)   result
=====================================  ==========  ==========================================
placement (0f38050)                    08:04       3_place.odb
clock trees                            09:48       latest sink 3.480 ns at the tree stage, before repair; 313 hold buffers; setup -0.07 ns, hold +0.10 ns; loop +0.213 ns
global route                           10:07       no overflow
detailed route, base GDS               10:44       0 router violations
closure                                11:55       setup +0.047 ns, hold +0.042 ns, no slew or capacitance miss; loop +0.584 ns; 0 router violations
first repair pass                      12:19       setup +0.069 ns, hold +0.042 ns; loop +0.607 ns; core latest sink 3.513 ns, earliest 2.954 ns
repair passes 2 and 3                  12:53       setup +0.241 ns, hold +0.042 ns; loop +0.588 and +0.607 ns; core latest sink 3.513 ns, earliest 2.954 ns; AXI latest 3.052 ns
trim pass, routed rounds 0 and 1       13:36       latest sink 3.513 ns both (the hold queue's tick register); one delay stage removed
=====================================  ==========  ==========================================

The tree stage's group sizing changed three wires' loads (the verdict
queue's and the rule unit's repeaters' to ``clkbuf_8``, the hold queue's
to ``clkbuf_16``), and its balance ended::

  Clock balance: 1369 delay stages, 8 AXI root stages, mean arrivals 0.157 ns apart
  Clock balance clk sinks: earliest 3.108 ns, median 3.251 ns, latest 3.480 ns
  Clock balance aclk sinks: earliest 3.008 ns, median 3.087 ns, latest 3.170 ns

The closure's repair started from setup -0.208 ns, hold +0.034 ns, one
slew pin and a loop of +0.266 ns. On the base route, read with the flow's
own extraction (``6_final.spef``, not sign-off's) and the own check's
script at the slow corner, the core clock's latest sink was 3.421 ns (the
channel table's), the skew 0.581 ns, and the far paths came out earlier
than on the tree stage's estimate (verdict queue 3.336 against 3.422 ns,
free branch 3.383 against 3.480 ns); the global-route parasitics read
3.505 ns (the hold queue's tick register). These are readings for the
run's own guidance; the own clock-tree check runs on sign-off's extraction
after the trim.

CI (``.ci/run``) of d0d867e, on a clean clone at the lowest priority
beside this run from 10:14, passed in 97 minutes (``ci: 4 passed, 0
failed``).

The first repair pass's report, on sign-off's extraction at the slow
corner, put the core clock's latest sink at 3.513 ns, over the 3.5 ns
limit, and its earliest at 2.954 ns (skew 0.559 ns); the AXI clock's
latest at 3.052 ns. The latest sink is the free branch's hold-queue tick
register, traced on that pass's database and extraction::

  clock_clk_free20711                clkbuf_16   4   36.4 fF  slew 0.364  delay 0.391  wire 0.002  at 0.671
  clock_clk_free_top_220789          clkbuf_16   2  268.7 fF  slew 0.092  delay 0.382  wire 0.233  at 1.055
  clock_clk_free_repeater_220788     clkbuf_16   4  335.9 fF  slew 0.588  delay 0.778  wire 0.080  at 2.067
  clock_clk_free_level2_220782       clkbuf_16   5  173.0 fF  slew 0.538  delay 0.609  wire 0.032  at 2.755
  clock_clk_free_level1_620767       clkbuf_16   2   36.6 fF  slew 0.291  delay 0.359  wire 0.002  at 3.147
  u_hold_queue/u_tick_gate clone     sdlclkp_4   4   16.5 fF  slew 0.091  delay 0.363  wire 0.000  at 3.512

The next latest units were the channel table's (3.486 ns, a branch with
delay stages) and the register file's (3.421 ns). The free branch's path
has no delay stage and no unit gate, so the trim pass, which removes delay
stages and clones unit gates, has no edit for it, and the own clock-tree
check is expected to fail on this layout unless the later passes move that
sink. Its top wire reads 0.233 ns of wire delay on 268.7 fF (0.027 ns on
the tree stage's estimate). Its route, read from the DEF of each stage:
on the base route it ran 1,097 um on met3, 231 um on met4 and 6 um on
met1; the closure's new route ran it 703 um on met3, 54 um on met4,
403 um on met1 and 175 um on met2. The rule unit's top 3 went from 2 um
to 241 um of met2 the same way. Over every clock net (``USE CLOCK`` in the
DEF), 294 of 497 mm of wire lay on met1 and met2 in both the base route and
the closure's, 2,721 and 2,703 nets with more than 50 um there, although
the flow sets the clock nets' layers to met3 and met4
(``MIN_CLK_ROUTING_LAYER``, and ``set_routing_layers -clock`` in
``flow/route_global.tcl``). Why the routers do not keep that range was not
found in this session. One case read in full: on the base route the
statistics unit's top 0 (``net20977``) leaves the root on a 547 um met2
run up the west edge at x = 21.4 um, from y = 1,049 to 502 um, and then
crosses on met3, while its global-route guide (``route.guide``) holds
91 um each of li1, met1 and met2 (pin access) and its length on met3 and
met4. The detailed router thus leaves the guide's layers near the root,
where every top wire and unit gate of the core clock starts beside the
pin. Which long wire lands on met1 or met2 then varies from one route to
the next, and with it the far paths' routed delay.

That top wire was routed again alone on a copy of the third repair pass's
layout, in a scratch folder (its wire destroyed, incremental global route
with the flow's clock layers, detailed route, sign-off's extraction; the
script is not committed). The new route again left the root on met1, about
355 um east along y = 1,121 um, then 171 um of met2, before met3 and
met4, and the sink read 3.515 ns against 3.513 ns. A route of that one net
therefore does not mend it; the layers that the routers give the wires
leaving the root, where the core clock's top buffers, unit gates and
clones all stand, are the cause to work on. About forty top wires leave
that one point beside the pin, most of them eastwards along the same few
rows; at a met3 track pitch of 0.68 um they may fit there only by
spilling onto met1 and met2 over the first few hundred microns. That is
reasoned from the two routes read, not measured on a congestion map. Spreading the top
buffers along the west edge, each towards its wire's end, so that the
wires leave on different rows, is the next change to try; it was not
tried in this session.

The trim pass read 3.513 ns in its own timing after 43 rounds, with one
delay stage removed (``clock_delay_unit21872``, ahead of the register
file's ``reg_address[7]``, 3.421 ns), and 3.513 ns on the extraction of
its routed round 0, on the hold-queue tick register. It has no edit for
that path, so the own clock-tree check will fail on this layout at the
slow corner (3.513 ns against 3.5 ns) when the sign-off lanes run.

At 13:46 UTC the trim pass was in the detailed route of its next round,
and the sign-off lanes and the hand-off views had not started; their
results are not in this record.


Ninth release run (a312a2b)
---------------------------

The ninth release run builds commit a312a2b: the RTL and constraints of
26baf63, the flow of d0d867e, and the clock trunk rule
(``flow/clock_ndr.tcl``): the tree's top, repeater and upper level nets
at double width and spacing. It started at 22:35 UTC on 2026-12-31 on a
new machine, from a clean checkout of b00ea8e with an empty build folder,
with ``make place`` (synthesis, the floorplan and placement; commits
a685eef and a312a2b change none of their inputs). At 23:36 the checkout
moved to a312a2b and ran ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff``. A second checkout, of c13f873 (the top buffers spread
along the west edge in place of the rule), took a copy of that build
folder and ran the same commands beside it up to its base route, which
the runs record Clock tree, section The clock trunk rule against spread
top buffers, compares; it was stopped at 01:21, at the start of its
closure. CI of a685eef ran from 23:37 on a clean clone at the lowest
priority. The steps, read from the flow's logs:

=====================================  ==========  ==========================================
step                                   end (UTC)   result
=====================================  ==========  ==========================================
synthesis, floorplan                   22:40
placement (b00ea8e)                    23:33       3_place.odb
clock trees                            23:56       latest sink 3.480 ns at the tree stage, before repair; 494 nets under the trunk rule; 313 hold buffers; setup -0.07 ns, hold +0.10 ns; loop +0.213 ns
global route                           00:22       no overflow on the first route; its four later incremental routes ended with congestion (GRT-0115), which B's did not
detailed route (7 threads), base GDS   01:33       0 router violations; core latest sink 3.584 ns, earliest 2.792 ns (``make route-clock``)
closure                                03:12       setup +0.101 ns, hold +0.025 ns, no slew or capacitance miss; loop +0.632 ns; 0 router violations after three antenna rounds; core latest sink 3.350 ns, earliest 2.922 ns, skew 0.429 ns; AXI latest 3.046 ns
first repair pass                      04:02       setup +0.099 ns, hold -0.138 ns; loop +0.419 ns; core earliest sink 2.119 ns, latest 3.319 ns: 228 clock trunk nets left open by the pass's detailed route
first repair pass (c03e047)            04:50       9 cells changed, 520 nets routed again (494 under the trunk rule); every driver's loads reached; setup +0.078 ns, hold +0.056 ns, no slew or capacitance miss; loop +0.721 ns; core earliest sink 2.918 ns, latest 3.365 ns; AXI latest 3.046 ns
second repair pass (c03e047)           05:27       1 cell changed, 497 nets routed again; every driver's loads reached; setup +0.207 ns, hold +0.056 ns, no slew or capacitance miss; loop +0.721 ns; core earliest sink 2.918 ns, latest 3.369 ns
third repair pass (c03e047)            05:58       no cell changed, 495 nets routed again; every driver's loads reached; setup +0.213 ns, hold +0.048 ns, no slew or capacitance miss; loop +0.721 ns; core earliest sink 2.918 ns, latest 3.399 ns; AXI latest 3.046 ns
trim pass, layout of record            06:10       no trim edit (latest 3.399 ns against the target of 3.40 ns), no cell changed, 495 nets routed again; routed round 0: latest 3.399 ns (the channel table's); every driver's loads reached; setup +0.213 ns, hold +0.048 ns; loop +0.721 ns
=====================================  ==========  ==========================================

Each pass routes the 494 trunk nets again, and the core clock's latest
sink moved with them from 3.365 to 3.369 and 3.399 ns over the three
passes (pass reports, the passes' own extraction, slow corner), against
the trim pass's target of 3.40 ns and the 3.5 ns limit. At 06:16 the
trim pass had written the layout of record and its final report was
running; the sign-off lanes of both revisions, ``make crossings`` and the
hand-off views had not run, so this run has no sign-off result yet. Its
build folder holds every stage up to the layout of record, from which
``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` on c03e047 go
on.

The change order's script with the same change (c03e047) was run once on
a copy of the first repair pass's layout of c03e047, in a scratch folder
at three threads beside the run: it added its change and 8 slew buffers
and routed the 495 nets under the rule again whole. Its detailed route
had not ended at 06:00, so whether it leaves those nets closed is not
known; the change order's sign-off run judges that on the layout of
record.

The closure's rebalance on the base route's extraction took two delay
stages from the register file's late top wires and delayed three early
ones, and delayed 124 leaf wires. Its clock figures above are the own
clock-tree check's script run by hand on the closure's own extraction
(``closure_slow.spef``, the rules of sign-off's deck, func mode, slow
corner); the latest sink is the channel table's, behind delay stages, and
the free branch's and the register file's wires are no longer the latest.

The first repair pass changed 9 cells and routed 25 nets again, but its
report read hold at -0.138 ns and the core clock's earliest sink at
2.119 ns (skew 1.199 ns), below a tracker top wire whose extracted load
read 7.9 fF. The pass's detailed route, which keeps every other net's
wires, had reworked parts of the nets under the clock trunk rule and left
228 of them open: its DEF shows the level-one wire of the hold queue's
tick gate in two pieces 13.8 um apart, ``report_parasitic_annotation``
found 228 partially unannotated drivers on the pass's extraction and on a
fresh one of its database, and none on the closure's. The router reported
no violation. The run was stopped at 04:13 in the second pass. Commit
c03e047 has each repair pass and the change order route every net under
a non-default rule again whole from its guide, as the closure does, and
the repair report stop on any driver whose loads its extracted wire does
not reach (it fails on that first pass's layout with 228 and passes on the
closure's). The run went on at 04:16 from the closure on c03e047, whose
changes touch no stage before the repair passes.
