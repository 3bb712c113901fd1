Release run
===========

The release run builds both revisions from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``, 8 threads
in each flow step.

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
