Floorplan check on a moved macro
================================

``scripts/check_floorplan.tcl`` was run once on a database that it must
reject. A copy of the placed database of the second run had T1 turned to
R0, so its read port faces the north edge, and moved to 20 um from T0. The
synthesized netlist was the real one. The check failed with exit status 1::

  FAIL macro u_t1: 60.7 um from the north edge, read port faces north (planned south), R0
  FAIL channels: narrowest 20.00 um, u_t0 and u_t1
  FAIL supply VDD: PSM-0069, 0 supply pins on no net
  FAIL supply VSS: PSM-0069, 0 supply pins on no net
  Floorplan check: 4 failed

The supply items fail as well, since the moved macro's supply stripes no
longer meet the vias that the grid put over its old place. On the database
as placed, every item passes and the status is 0. The bad copy was made in
scratch space under ``build/`` and is not kept.
