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

The continued run had not ended when this record was written.
