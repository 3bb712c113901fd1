Routing of the committed RTL
============================

The flow was run from synthesis on the committed RTL with the tracker loop
restructured (``make place``, then the ORFS stages from the tree on), with
eight threads. Routing uses met1 to met4, the clock nets met3 and met4.

Global route
------------

The layer capacities are set in ``flow/route_global.tcl``: 0.45, 0.2, 0.1
and 0.1 on met1 to met4. The first try on the development copy, with 0.6,
0.45, 0.2 and 0.15, left 1,962 overflowed edges on met3 and met4 after the
clock tree and its repair buffers had been added::

  met3            630997        203456           32.24%             4 /  1 / 859
  met4            424474        103535           24.39%             1 /  4 / 1101
  [ERROR GRT-0116] Global routing finished with congestion.

With the present values the first global route of the committed RTL has no
overflow on any layer (met1 28.2%, met2 25.8%, met3 23.7%, met4 11.4%).

The repair with global-route parasitics then stopped three times, each time
in an incremental route, on the same GCell row::

  violation type: Vertical congestion
        srcs: net:u_deframer/sram_context\[13\] net:u_deframer/sram_context\[8\]
        comment: capacity:1 usage:2 overflow:1
        bbox = (255.3000, 924.6000) - (262.2000, 931.5000) on Layer -
  [ERROR GRT-0232] Routing congestion too high.

The row is the one at D1's read port. The macro's top edge lies at 926.69
um, 2.09 um into a GCell row of 6.9 um, and the router counts such a half
covered row as almost without vertical tracks. Four or more GCells there
kept an overflow of one track: with met2 at 0.35 after the stock repair,
with met2 at 0.2 after the stock repair (``-allow_congestion`` in
``GLOBAL_ROUTE_ARGS`` does not reach its incremental routes), and in antenna
repair. No other macro edge and no channel mouth overflowed, so no soft
blockage was added.

For this run the repair at global route moved into the POST hook
(``flow/route_repair.tcl``, with ``SKIP_INCREMENTAL_REPAIR = 1``), where each
incremental route and the antenna repair allow congestion, and the last
incremental route again ended with ``GRT-0115`` (congestion) at that edge.
The cause is fixed for the next floorplan in ``flow/macros.tcl``: a macro
whose read-port edge covers more than 1.2 um and less than 6.3 um of a
GCell row moves towards its read port in met3 pitches. On this floorplan
that moves D1 up and D0 down by 4.76 um (edges 6.85 and 6.61 um into their
rows), with 64.9 um left to S0 and T0. That rule has not been through a
placement and route yet.

Repair and antennas at global route:

=====================================  ==================
step                                   result
=====================================  ==================
repair_design                          95 buffers, 148 nets
repair_timing, setup                   178 endpoints
repair_timing, hold (margin 0.1 ns)    1,319 endpoints
worst setup / hold after repair        -0.24 / +0.05 ns
antenna repair, 5 rounds, margin 30%   1,477 nets at first, 6,474 diodes, 883 jumpers
antenna violations left                14 nets, 14 pins
=====================================  ==================

The stage took 8 minutes 48 seconds, 5 minutes of them in the hook.

Detailed route
--------------

Detailed routing started from 42,633 violations after its first pass
(after the third, 10,895 met1 shorts and 4,897 met1 spacing faults were
left) and ended clean after 14 passes, in 23 minutes 17 seconds on eight
threads::

  [INFO DRT-0195] Start 13th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.

The GCells that global routing left congested at D1 caused no marker. The
checker then found 160 nets over the antenna ratio. The flow's repair after
detailed routing (two rounds at most) added 608 diodes, routed clean again
from 1,135 markers and left 28 nets, for which the second round added 205
diodes. After the third pass the wire length was 4.36 m (met1 1.26, met2
1.65, met3 1.12, met4 0.34) with 549,000 vias. With the met1 adjustment at
0.45, met1 carries 29% of the wire and most of the early markers, so 0.6
there is worth a trial once D1 sits clear of its GCell row.

The second reroute also ended with no marker. 17 nets are still over the
antenna ratio (``ANT-0002 Found 17 net violations``), so the antenna check
at sign-off is expected to fail on them until a third round or a jumper
pass runs. The whole detailed route stage took 34 minutes 12 seconds.

The first fill run stopped with ``DPL-0033``: a PRE_FILLCELL hook had placed
the fillers to connect their supplies before the stage's own
``filler_placement``, which then placed 384,333 more on top of them. The
hook is gone, and the final report's ``global_connect`` connects the fillers
before ``6_final.odb`` is written.

Not checked in this record: the final report, the GDS and sign-off, which
were still running when it was written (logs in ``build/flow/`` and
``build/signoff-run.log``).
