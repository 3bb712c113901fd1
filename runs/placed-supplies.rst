Supply pins of cells added during placement
===========================================

The second run (``RULES`` = 12, with the tracker restructuring then under way,
not yet committed) was the first one held to the supply items
of the floorplan check, which failed on the placed database::

  FAIL supply VDD: grid in one piece, 35712 supply pins on no net
  FAIL supply VSS: grid in one piece, 35712 supply pins on no net

The grid itself was whole. The failing pins belong to the 8,928 cells that
were made after the grid step had run ``global_connect``: the buffers of
``repair_design`` in global placement and resizing, the port buffers, the
tie cells and the scan output buffers. ORFS connects supplies again only in
its final report, so every stage in between writes a database with
floating cells, which sign-off's grid check does not accept.

The placement stage now ends with ``global_connect`` in its detailed
placement hook (``flow/global_connect.tcl``). Detailed placement was rerun
from the resized database:

=====================  =======  =======
item                   before   after
=====================  =======  =======
VDD pins on no net     35,712   0
VSS pins on no net     35,712   0
check_power_grid       pass     pass
=====================  =======  =======

The later stages add cells too (clock buffers, hold buffers, fill) and need
the same call before they write their databases.

Timing of this run, with placement parasitics and ideal clocks:

=====  ======  =========  =========  ========
mode   corner  WNS (ns)   TNS (ns)   hold WNS
=====  ======  =========  =========  ========
func   slow    -0.032     -0.034     0.541
func   fast    4.236      0          0.133
shift  slow    16.147     0          0.445
shift  fast    17.599     0          0.118
=====  ======  =========  =========  ========

The worst paths are again the tracker's window loop
(``loop_sequence[3]`` to ``update_window[0]``, -0.032 ns), then ``vd_ready``
into the hold queue's occupancy (0.273 ns) and the deframer's context read
address (1.150 ns). A trial global route found no overflow (met1 31.5%,
met2 30.9%, met3 27.8%, met4 19.4% with the detailed-routing adjustments),
and ``signoff run --early`` gave SIGNOFF PARTIAL with all five of its
checks passing.
