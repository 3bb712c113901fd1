First placement of the full RTL
===============================

The first complete RTL (``RULES`` = 16) went through synthesis, floorplan
and placement with the flow's own hooks: core sizing, the SRAM ring, scan
replacement and stitching, pins by interface edge and the power grid.

Floorplan
---------

The core is sized for 46% starting utilization before the floorplan is made,
from the synthesized cells, the macros and the taps' share of the rows::

  Floorplan: cells 621756 um2, macros 2094777 um2, taps 1.6% of rows, core 2691.46 x 2246.72 um for 46%
  Scan replacement: 14048 flops replaced, 4 synchronizer flops kept
  Deframer channel 415.1 um, hold queue channel 377.0 um

``place_macro`` first moved each SRAM by up to a track to align its pins,
which left Q0 59.73 um from the core edge, and the macro script stopped
(``FLW-0902``). The macros are now placed with ``-exact`` on a grid of the
script's own: x on the 0.46 um site grid and y 0.15 um above a multiple of
0.68 um, which puts the side pins on met3 tracks in both orientations.

Placement
---------

Placement took 28 minutes on six threads, 23 of them in timing-driven global
placement, whose two rounds of ``repair_design`` inserted 3,238 buffers. The
sign-off modes' constraints were then read on the placed database at each
corner (``make placed-timing``), with placement parasitics and ideal clocks:

=====  ======  =========  =========  ========
mode   corner  WNS (ns)   TNS (ns)   hold WNS
=====  ======  =========  =========  ========
func   slow    -0.114     -0.114     0.548
func   fast    4.407      0          0.131
shift  slow    16.213     0          0.548
shift  fast    17.711     0          0.131
=====  ======  =========  =========  ========

The one failing endpoint is the tracker's window loop::

  u_tracker -> u_tracker   397   -0.114  u_tracker/loop_sequence[4]$_DFF_P_/Q -> u_tracker/update_window[2]$_DFF_P_/D

The path runs from ``loop_sequence[4]`` (a scan flop of drive 1, 1.1 ns to Q
with two buffers behind it) through the offset compare, 5.5 ns of the slide
search in ``u_slide_search`` and the keep mux, about 26 gates in all. The
next worst unit pairs have 0.76 ns (``vd_ready`` to the hold queue's
occupancy) and 1.09 ns (``inject_enable`` to the hold queue's write entry).

Routing room and channel mouths
-------------------------------

A trial global route of the placed database (no clock tree yet) found no
overflow anywhere, also with the tighter layer adjustments that detailed
routing uses on sky130 (0.6, 0.45, 0.2 and 0.15 on met1 to met4):

===========================  =====  =====  =====  =====  ========
adjustment                   met1   met2   met3   met4   overflow
===========================  =====  =====  =====  =====  ========
0.2 on every layer           25.7%  25.9%  14.4%  11.6%  0
0.6, 0.45, 0.2, 0.15         33.9%  33.2%  29.1%  20.7%  0
===========================  =====  =====  =====  =====  ========

No channel mouth overflows, so the floorplan has no soft blockages yet.

Checks
------

``scripts/check_floorplan.tcl``, which had no supply items yet, passed on
the placed database
(46.01% starting utilization, aspect 1.198, narrowest channel 60.14 um
between D0 and T0, 216 ports on their edges, eight chains with the AXI
domain's 94 flops alone on chain 7). ``signoff run --early`` on it gave
SIGNOFF PARTIAL with lock, sdc, constrained, exceptions and the tap rule
passing (63,070 timed endpoints, eight exceptions).

Not checked here: clock tree, routing, hold with a real tree, antennas and
the grid's drop, which belong to the later stages.
