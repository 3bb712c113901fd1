Placement of the committed RTL
==============================

The flow was run from a clean results folder with ``make place
check-floorplan early`` on the RTL of commit 801c2de (``RULES`` = 12), with
every hook of the stage scripts in place. The whole run took 35 minutes:
synthesis 1.5, floorplan 2.5 (most of it the flow's own setup repair before
placement, which finds nothing to fix without wires), placement 31 (26 of
them in timing-driven global placement), the floorplan check and the early
sign-off run 2.

::

  Floorplan: cells 568986 um2, macros 2094777 um2, taps 1.6% of rows, core 2664.32 x 2224.96 um for 46%
  Scan replacement: 13318 flops replaced, 4 synchronizer flops kept
  Deframer channel 393.3 um, hold queue channel 355.3 um
  Design area 2875162 um^2 49% utilization.

The die is 2684.56 x 2246.72 um. The synthesized netlist has 72,821 cells;
after scan replacement, buffering and taps the standard cells cover
716,563 um2 besides the taps' 63,822.

Timing with placement parasitics and ideal clocks (``make placed-timing``):

=====  ======  =========  =========  ========
mode   corner  WNS (ns)   TNS (ns)   hold WNS
=====  ======  =========  =========  ========
func   slow    -0.550     -2.266     0.569
func   fast    4.287      0          0.131
shift  slow    15.929     0          0.493
shift  fast    17.588     0          0.131
=====  ======  =========  =========  ========

Worst setup paths by unit at the slow corner::

  u_tracker -> u_tracker      335   -0.550  u_tracker/loop_from_history$_DFF_P_/Q -> u_tracker/update_window[64]$_DFF_P_/D
  port -> u_injector          122    0.624  vd_ready -> u_injector/u_hold_queue/occupancy[9]$_SDFFE_PN0P_/D
  u_deframer -> u_deframer    127    1.100  u_deframer/input_channel[1]$_DFF_P_/Q -> u_deframer/read_bundle[1]$_DFF_P_/D
  u_regfile -> u_deframer     628    1.381  u_regfile/reg_address[3]$_DFF_P_/Q -> u_deframer/u_channel_table/response_config[0]$_SDFF_PN0_/D

The tracker's loop is again the only unit that fails. Its worst path takes
1.0 ns to the bypass mux, 2.6 ns through the offset and bitmap update,
4.6 ns in ``u_advance_search`` (placement buffers included) and 2.0 ns in
the keep mux and window update. The second run, on the tracker
restructuring that was then under way, had -0.032 ns, so that work should
land before the outline is frozen. The loop
must also keep 0.6 ns of slack on the routed base, and the keep select
1.5 ns, which at placement means about 1 ns more than either run shows.

A trial global route found no overflow (met1 32.9%, met2 32.7%, met3
29.1%, met4 20.3% with the detailed-routing adjustments), so no soft
blockages were needed at the channel mouths. Every item of the floorplan
check passed, and ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
sdc, constrained, exceptions and the tap rule passing.
