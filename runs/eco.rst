Change order layout
===================

``eco/eco.tcl`` makes the change order (``CONTROL.discard_beyond``) by hand on
the routed layout of record (the repair layout since commit f2e25b2). It
finds every object by a register name, a kept net name or the connectivity
around them, adds the gates and the one flop,
places the new cells with every existing cell locked, and routes only the
nets whose pins changed. ``make eco`` runs it as flow variant ``eco`` and
finishes it with the flow's final report and GDS steps, and ``make
eco-signoff`` runs sign-off on the result.

The edit
--------

=====================================  ================================================  =======
change                                 found by                                          cells
=====================================  ================================================  =======
``discard_beyond`` flop                ``u_regfile/inject_enable``: its master, CLK net  1
                                       (the CONTROL leaf), SCE net
its D                                  a copy of inject_enable's reset gate with         1
                                       ``reg_write_data[1]`` for ``reg_write_data[0]``
scan                                   the SCD pin reached from inject_enable's Q        0
                                       through buffers, which moves to the new flop
buffer toward the tracker              the new flop's Q                                  1
read-back at CONTROL[1]                registers ``reg_address[13:2]``,                  5
                                       ``local_request``, ``answer_data[1]`` (its D)
keep term in the loop                  registers ``g_slice_select[k].inspect`` and       14
                                       ``.fragment``, ``classify_in_window``,
                                       ``classify_unsynchronized`` (their D nets)
``loop_discard`` into                  registers ``loop_kind[2:0]``, ``classify_late``,  4
``classify_kind[2:1]``                 ``classify_kind[2:1]`` (their D)
discard slot counted as one loss       registers ``classify_kind``, ``count_event``,     5
                                       ``count_base_value[0]``, ``count_valid``, the
                                       kept net ``classify_update``, ``core_reset_n``
=====================================  ================================================  =======

The keep term was first put at the driver of ``keep_window``, as in the
patched RTL. Equivalence then failed on 63 bits of ``update_window``::

  FAIL  equiv        5 of 6 items passed, 153 s
        fail registers: 63 of 13429 registers' next states differ from the synthesised netlist: u_tracker.update_window[0], ...

Synthesis kept the ``keep_select`` net of only five of the twelve slices,
and merged the keep mux of the others into their candidate logic, where
``keep_window`` no longer appears. Every slice keeps its window for
``inspect[k]`` too, and the loop reads ``inspect[k]`` nowhere else, so the
term now goes into each slice's copy of it instead, as ``inspect[k] |
fragment[k] & synchronized & discard_beyond & ~in_window``. ``keep_window``
itself is left as it was.

``classify_update`` enables the count stage's clock gates, and that enable
had the least slack of the touched paths. An a21o behind its driver took
the placement estimate from +0.250 to -0.249 ns, so the driver (an and2 of
``classify_valid`` and the fragment or event term) is replaced by an o21a
that takes the discard term as well. This is the one removed cell.

The router's antenna repair works on every net, and the base keeps a few
violations of its own on SRAM inputs. On the first full run the repair
spent 81 diodes over three rounds, mostly on those. It now runs only while a
net outside the base's own list violates.

The run
-------

The development run below is on the fb616f0 closure layout, whose RTL
differs only by the injector's Icarus change, copied in as the closure variant (``make eco NUM_CORES=4``
with the closure GDS taken as up to date). The script took 16 minutes, and
``make eco`` 23 with the patched synthesis and the GDS. The flow's own
estimate before and after the edit, at the slow corner::

  ECO before the change: setup 0.253 ns, hold 0.050 ns, slew violations 0, capacitance violations 0
  ECO: 31 cells added, 1 removed (u_tracker/_4398_), 89 nets with changed pins
  ECO: 0 cells of the base moved
  ECO after the change: setup 0.143 ns, hold 0.050 ns, slew violations 0, capacitance violations 0
  ECO: antenna round 0, 3 nets beyond the base's own: u_tracker/net13906 u_tracker/classify_event eco_discard_beyond_tracker

One antenna round (32 diodes, which also cleared two of the base's three
SRAM nets) and one more detailed route ended with 0 route violations.
Sign-off on the result (``signoff run signoff/kimberlite_eco.toml --only
equiv,frozen`` and ``--only corners,parasitics,slack,clocks,electrical,
placement,routing,antenna,goals -j 4``)::

  PASS  equiv        6 of 6 items passed, 71 s
  PASS  frozen       6 of 6 items passed, 114 s
  PASS  placement    4 of 4 items passed, 88 s
  FAIL  antenna      0 of 1 items passed, 227 s
  FAIL  electrical   17 of 19 items passed, 321 s
  PASS  parasitics   3 of 3 items passed, 323 s
  PASS  slack        36 of 36 items passed, 324 s
  PASS  corners      12 of 12 items passed, 324 s
  PASS  clocks       16 of 16 items passed, 508 s
  PASS  routing      6 of 6 items passed, 563 s
  ERROR goals        0 of 4 items passed, 0 s

The goals need the figures of the frozen check and the bench, which that
second run left out, so they were read from the first run instead. The
worst setup slack is on the path that the o21a serves, and hold is on a
path the change does not touch::

  setup/func/ss_100C_1v60 0.059687 ns (at least 0), u_tracker/classify_mark[1]$_DFF_P_/Q to u_tracker/u_count_gate/u_cell/GATE
  hold/func/ff_n40C_1v95 0.048303 ns (at least 0), u_axi_slave/request_data[24]$_DFF_P_/Q to u_regfile/reg_write_data[24]$_DFF_P_/D

==========================================  =============
figure                                      ECO layout
==========================================  =============
registers proved equal to the patched RTL   13,429 of 13,429
cells added (goal at most 150)              31
cells removed                               1
cells moved (goal at most 2%)               0
nets rerouted                               169
setup slack, slow corner (ns)               +0.060
hold slack, fast corner (ns)                +0.048
antenna diodes added                        32
==========================================  =============

The antenna miss is the base's own: ``u_q0`` ``din0[27]`` (ratio 10,907
against 7,842), which the base's check already listed and no ECO net
touches. The 39 pins over the slew limit are SRAM inputs, a deframer buffer
and diodes on a net of the base (``net18012``), none of them on a net that
the change touched. Neither was checked on the base in the same run, so
that they come from the base is read from the nets, not measured.

Not run in that development run: gate simulation, coverage, mutants, DRC,
LVS, IR drop and the own checks.

On the base of record
---------------------

On the closure layout of 757dc97 two things differed from the development
base, and the script stopped on both:

* A repair buffer carried slice 6's ``inspect`` on. Each buffered copy now
  gets its own keep gate for its loads, so scan inputs behind a buffer keep
  the plain copy.
* ``count_valid``'s D gate took no copy of the core reset directly. The reset
  copy is now searched through up to three gate levels, with the reset net
  itself as the last resort.

The first complete run (``make eco``, 8 threads) then put an a21o behind
``classify_update``'s driver, a ``nor2b_4`` here rather than an and2, and the
ECO's own sign-off run judged it::

  SIGNOFF FAIL kimberlite_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
  fail setup/func/ss_100C_1v60: -0.24185 ns (at least 0), u_tracker/classify_sequence_low[5]$_DFF_P_/Q to clock_gate_u_tracker_u_count_gate_u_cell_3/GATE; 7 of 30758 endpoints miss

The ``nor2b_4`` is the same AND with the term inverted at its A input, so it
is now replaced by an ``a21boi_4`` that takes the discard term's complement
as well, one level as before (33 cells added, 1 removed)::

  ECO before the change: setup 0.351 ns, hold 0.054 ns, slew violations 0, capacitance violations 0
  ECO: 33 cells added, 1 removed (u_tracker/_4395_), 93 nets with changed pins
  ECO: 0 cells of the base moved
  ECO after the change: setup 0.270 ns, hold 0.054 ns, slew violations 5, capacitance violations 0
  ECO: antenna round 1, 0 nets beyond the base's own:

(the flow's estimate). The second run of the ECO's sign-off:

::

  SIGNOFF FAIL kimberlite_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

==========================================  =============  =============
figure                                      first run      second run
==========================================  =============  =============
registers proved equal to the patched RTL   all            all
cells added (goal at most 150)              32             33
cells removed                               0              1
cells moved (goal at most 2%)               0              0
setup slack, slow corner (ns)               -0.242         -0.067
hold slack, fast corner (ns)                +0.029         +0.029
pins over the slew limit                    54             54
antenna nets                                0              0
DRC, LVS                                    clean, pass    clean, pass
==========================================  =============  =============

The setup miss of the second run is the base's own path (input_channel[1]
to the channel table's written-gate enable, -0.067 ns in the base too), and
the paths through the new gates meet. The slew misses are the base's 49
pins on channel-table nets with antenna diodes, and 5 more. The own checks
on the ECO layout (``make eco-own-checks``): the scan shift passes through
all eight chains with 13,425 flops, chain 1 one flop longer; the clock-tree
check fails as the base's does (core clock 4.123 ns at the slow corner).
Not run on the ECO layout: idle power and the four-state simulation of the
patched RTL.


The picture ``runs/eco-layout.png`` is made with ``klayout -zz -r
scripts/layout_image.py`` on an ECO layout's GDS, as ``make layout-image``
does for the base.

On the repair layout of dcd9a84
-------------------------------

The script ran unchanged on the new layout of record (``make signoff`` on a
checkout of 9cbee1e): 33 cells added, one removed, none of the base moved.
Its sign-off run passed 29 checks and failed electrical on 8 pins, all on
nets that the change made or lengthened::

  fail slew/func/ss_100C_1v60: 8 pins over; worst eco_count_base_value_0_gate/B 1.264 ns (at most 1), eco_count_valid_gate/A3 1.264 ns (at most 1)

a new ``and3b_1`` driving 85 fF across 300 um, and a tracker register
(``g_slice_select[5].fragment``) whose net now reached a new gate (1.05 ns).
The script now has a slew step after placement, judged at the placement
estimate against 0.6 ns (it read those nets at 1.36 and 0.77 ns). Two
versions were run:

========================================  ===================  ===================
figure (sign-off, slow corner)            new cells sized up   buffers (99dd0bc)
========================================  ===================  ===================
cells added                               34                   36
slew pins over the limit                  0                    0
setup slack (ns)                          -0.005               -0.005
setup endpoints missed                    1                    1
========================================  ===================  ===================

(the first version's figures from a development copy's run of the
parasitics, electrical, slack and antenna groups; the second from the
record run below). Both miss setup by 5 ps on the same base path that the
change does not cross as a cell, the tracker loop from
``loop_sequence[16]`` to ``update_window[71]``, which had +0.259 ns in the
base: its net ``u_tracker/u_loop/_0236_`` (the ``or2_2`` ``_5051_``) now
also feeds the change's ``eco_beyond_window_gate`` (an ``and3b_4``, input
B) 160 um away, which took the net from 11 to 44 fF and the ``or2_2`` from
0.80 to 0.97 ns. The first run on this layout, without the slew step,
had a worst setup of +0.0009 ns (runs/signoff.csv before this run; its
path was not read); with the step's buffers and second legalization the
worst is 6 ps lower. A smaller gate, a buffer at that input or a place nearer the
``or2_2`` are the next things to try.

The record run (``make eco-signoff SIGNOFF_FLAGS=--record`` and ``make
eco-own-checks`` on a checkout of 99dd0bc)::

  ECO: eco_slew_buffer_0 beside eco_control_word_middle_gate takes 1 inputs
  ECO: eco_slew_buffer_1 beside eco_classify_discard_gate takes 4 inputs
  ECO: eco_slew_buffer_2 beside u_tracker/g_slice_select\[5\].fragment$_DFF_P_ takes 1 inputs
  ECO: 0 new cells sized up, 3 buffers beside drivers
  ECO after the slew step: setup 0.422 ns, hold 0.047 ns, slew violations 0, capacitance violations 0
  SIGNOFF FAIL kimberlite_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
  fail setup/func/ss_100C_1v60: -0.005262 ns (at least 0), u_tracker/loop_sequence[16]$_DFF_P_/Q to u_tracker/update_window[71]$_DFF_P_/D; 1 of 30759 endpoints miss, by 0.005262 ns in all

(the ECO lines are the flow's placement estimate). Frozen, equiv, the
goals (36 cells added, none of the base moved), electrical, antennas,
routing, LVS and DRC pass. The own checks: the scan shift passes through
all eight chains with 13,425 flops; the clock-tree check fails as the
base's does (core clock 4.018 ns and 0.670 ns of skew at the slow corner).
Not run on the ECO layout: idle power and the four-state simulation of the
patched RTL.


The beyond-window gate beside its tap
-------------------------------------

``eco/eco.tcl`` now places ``eco_beyond_window_gate`` at the driver of the
loop net that it taps (``outside_window``, the ``or2_2`` above) before the
legalization, instead of halfway between its inputs and its loads, so the
tapped net gains a pin and a few microns of wire rather than 160 um. The
rest of the script is unchanged. On the same repair layout of dcd9a84
(script of commit b677165, ``make eco`` steps run by hand on a copy of that
build, then ``signoff run signoff/kimberlite_eco.toml``)::

  ECO: 0 cells of the base moved
  ECO after the change: setup 0.464 ns, hold 0.047 ns, slew violations 5, capacitance violations 0
  ECO: 0 new cells sized up, 4 buffers beside drivers
  ECO after the slew step: setup 0.464 ns, hold 0.047 ns, slew violations 0, capacitance violations 0
  SIGNOFF FAIL kimberlite_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults
  fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row kimberlite_eco:slack:setup/func/ss_100C_1v60: remove the row

The only failure is the pending row itself: no path misses any more, and
the worst setup is the base's own (+0.0146 ns, the channel table's
written-gate enable), hold +0.0436 ns, 37 cells added (33 for the change,
4 slew buffers), none of the base moved. The row is gone from
signoff/pending, and the run was repeated without it (below).

The repeated run (``signoff run signoff/kimberlite_eco.toml -j 8 --record``
on a checkout of 07891cd, the same ECO layout) and ``make
eco-own-checks``, which now runs the four-state simulation of the patched
RTL and idle power on the ECO layout as well::

  SIGNOFF PASS kimberlite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  FOURSTATE PASS
  SCAN SHIFT PASS
  idle-power: idle at 14.5% of full load, limit 15%
  FAIL eco-own-checks: clock-tree

The clock-tree check fails as the base's does (core clock 4.018 ns latest
and 0.669 ns of skew at the slow corner, AXI clock 3.730 ns). With the
run's slow-corner parasitics and 5% derates, an own query reads the tracker
loop's worst endpoint at +0.06 ns (``update_window[87]``, +0.07 ns in the
base) and the path that the change taps at +0.21 ns (``update_window[71]``,
+0.26 ns in the base).

On the layout of record of the flow of 1274d79
----------------------------------------------

The same ECO script ran on the repair layout of the development build of
the flow of 1274d79 (placement target density 0.40; runs record Release
runs, section Placement density), inside ``make signoff
SIGNOFF_FLAGS=--record`` on that build. It found every object by query
again::

  ECO before the change: setup 0.345 ns, hold 0.039 ns, slew violations 0, capacitance violations 0
  ECO: the keep term goes into 12 slices
  ECO: 32 cells added, 1 removed (u_tracker/_4395_), 91 nets with changed pins
  ECO: 0 cells of the base moved
  ECO: 0 new cells sized up, 4 buffers beside drivers
  ECO after the slew step: setup 0.345 ns, hold 0.039 ns, slew violations 0, capacitance violations 0
  SIGNOFF PASS kimberlite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  FOURSTATE PASS
  SCAN SHIFT PASS
  idle-power: idle at 7.6% of full load, limit 15%
  FAIL eco-own-checks: clock-tree

Sign-off reads setup +0.236 ns at the slow corner (the tracker's count-gate
enable; +0.238 ns in the base), hold +0.052 ns, 36 cells added against the
limit of 150 and no cell of the base moved. The clock-tree check fails as
the base's does, at the core clock's slow-corner insertion (3.591 ns
latest against 3.589 ns in the base, both modes). The own query of the
tracker loop's endpoints with 5% derates that the earlier section reports
was not run on this layout; the base's repair stage reads the loop at
+0.701 ns.

The third release run (clean checkout of dfe1783, runs record Release runs)
rebuilt the same base and ran the same ECO on it, with the same lines as
above and the same sign-off figures.

On the trimmed layout of record (flow of 6377b89)
-------------------------------------------------

The script ran unchanged on the layout that the fourth repair pass trims
(runs record Clock tree, section Fourth attempt), in ``make signoff
SIGNOFF_FLAGS=--record`` on the development build of 6377b89::

  ECO before the change: setup 0.447 ns, hold 0.028 ns, slew violations 0, capacitance violations 0
  ECO: the keep term goes into 12 slices
  ECO: 32 cells added, 1 removed (u_tracker/_4395_), 91 nets with changed pins
  ECO: 0 cells of the base moved
  ECO after the change: setup 0.394 ns, hold 0.028 ns, slew violations 5, capacitance violations 0
  ECO: 0 new cells sized up, 4 buffers beside drivers
  ECO after the slew step: setup 0.398 ns, hold 0.028 ns, slew violations 0, capacitance violations 0
  SIGNOFF PASS kimberlite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  FOURSTATE PASS
  SCAN SHIFT PASS
  idle-power: idle at 7.6% of full load, limit 15%
  eco-own-checks PASS

Sign-off reads setup +0.243 ns at the slow corner (the tracker's count-gate
enable; +0.302 ns in the base) and hold +0.056 ns, with 36 cells added and
no cell of the base moved, and the frozen check finds the clock tree
unchanged. The own clock-tree check passes at every corner and mode: the
core clock's latest sink is 3.468 ns at the slow corner (3.467 ns in the
base) with 0.512 ns of skew. Idle power is 3.938 against 51.498 mW of cells
(7.6%). The script's own session reads the base's setup as 0.447 ns where
sign-off reads 0.302 ns (0.345 against 0.238 ns on the earlier layout), so
its figures serve only to compare before and after. The own query of the
tracker loop's endpoints with 5% derates was not run on this layout.

``runs/eco-layout.png`` shows this ECO layout (written by
``scripts/layout_image.py`` from its GDS).
