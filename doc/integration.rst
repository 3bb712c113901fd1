Kimberlite-MLM integration notes
================================

Kimberlite-MLM is one hard macro that sits between the channelized framer
(west) and the capture buffer manager (east), with its register interface
toward the fabric (south). It is placed and routed flat in sky130hd and
delivered in two revisions, the base and the change order, with the same
outline, pins and constraints. Ports and registers are given in the
interface specification, and the structure behind them in the design
specification. These notes list what the chip top must provide and what it
can rely on.

Outline and pins
----------------

The outline was fixed at RTL freeze. The die is 2,673.98 x 2,235.84 um
(5.98 mm2) with its origin at the lower left corner, and the core is
2,653.74 x 2,214.08 um at (10.12, 10.88). The margin of about 10 um around
the core holds the pins.

Each interface has its pins on the edge that faces its neighbour (design
specification, Floorplan). The west pins lie in the deframer channel between
D1 and D0, the verdict link in the channel between Q1 and Q0, and the AXI
pins in the corridor between S1 and S2. The test pins are spread along the
north edge. The positions below are pin centres along the edge, read from
the layout of record (the trimmed repair layout of the flow of 6377b89,
whose pins and placement are release 1.0's, placement target density
0.40). Pins are placed
with the cells, before the clock tree is built, and a new tree does not
move them; a new placement does, and these positions differ from those of
the earlier layout of dcd9a84 in all groups but ``rst_n`` and ``clk``.
West and east pins are 0.8 x 0.3 um shapes on met3 at x = 0 and
x = 2,673.98. South and north pins are 0.14 x 0.485 um shapes on met2 at
y = 0 and y = 2,235.84.

=====  ======================================  =====  ===========================
edge   ports                                   layer  along the edge (um)
=====  ======================================  =====  ===========================
west   ``rst_n``                               met3   y = 931.94
west   ``fr_valid``, ``fr_chan[7:0]``,         met3   y = 989.06 to 1,017.62
       ``fr_data[7:0]``
west   ``clk``                                 met3   y = 1,118.26
east   ``vd_valid``, ``vd_ready``              met3   y = 1,012.18 and 1,038.02
east   ``vd_data[63:0]``                       met3   y = 1,051.62 to 1,250.18
south  ``s_axi_*``, ``aresetn``, ``irq``       met2   x = 1,090.43 to 1,363.67
south  ``aclk``                                met2   x = 1,149.31
north  ``scan_in[7:0]``, ``scan_out[7:0]``,    met2   x = 173.19 to 2,303.91
       ``test_mode``, ``scan_en``
=====  ======================================  =====  ===========================

The pin placer orders the bits of each group by the placement, not by index.
The top should take each pin's position from the LEF. The change order's
sign-off run compares ports, pins, pin order and outline with the base and
finds them unchanged.

``clk`` is placed by the pin script rather than the pin placer, at the
middle of the deframer channel, which is the edge point nearest the centre
of the logic. Its met3 shape runs from (0.00, 1,118.11) to (0.80, 1,118.41),
and the top's clock tree must end at its centre, (0.40, 1,118.26).

Clocks
------

======  ============  ============  =======================================
port    functional    scan shift    notes
======  ============  ============  =======================================
clk     83.3 MHz      25 MHz        core clock
aclk    41.7 MHz      25 MHz        ``clk`` divided by 2, same generator
======  ============  ============  =======================================

The two clocks must come from one generator, with each rising edge of
``aclk`` at its pin between 0.5 ns before and 1.0 ns after the rising edge
of ``clk`` that it belongs to, at every corner. The block has no
synchronizer between the domains. The paths between them (the register
file's handshake, the read data, the response codes and ``irq``) are timed
as synchronous with that window added to their clock uncertainty, so a top
that makes ``aclk`` with a divide-by-two flop needs no deskew while the
flop's delay and any difference between the two clock routes stay inside
it.

In the layout of record the eight unit clock gates (``sdlclkp_4``, one at
the root of each unit's branch) sit beside the ``clk`` pin and take the
clock from it directly, together with one clone of the rule unit's gate and
one ``clkbuf_16`` for the ungated branch. The top's last clock driver
therefore sees 60.5 fF at the pin at the slow corner, 61.5 fF at the
typical and 61.3 fF at the fast corner (the layout of record's hand-off
Liberty, written by ``make handoff`` in the release run of 6377b89). The clone
added about 5 fF (release 1.0 gave 55.3, 56.1 and 55.9 fF). (In the earlier
layout of dcd9a84 the pin drove one root buffer, 9.6 fF.)

The target for each tree's insertion delay is 3.5 ns at the slow corner,
and the two trees' mean insertion delays are matched within 0.6 ns. On the
extracted layout of record the own clock-tree check measures the core
clock's insertion, from the pin to its registers and SRAM clock pins, as
2.96 to 3.47 ns at the slow corner (mean 3.27 ns), 1.65 to 1.91 ns at the
typical corner and 1.07 to 1.25 ns at the fast corner, and the AXI clock's
latest as 3.26, 1.75 and 1.16 ns at the same corners, with the two means
0.11 ns apart at the slow corner (runs record Clock tree, section Fourth
attempt).
The top should allow for that insertion where it times paths into the
block.

Resets
------

=========  ==================  ===========================================
pin        minimum low time    effect
=========  ==================  ===========================================
rst_n      4 ``clk`` cycles    core domain: every unit, the statistics
                               and the register file
aresetn    4 ``aclk`` cycles   AXI domain: the AXI4-Lite slave and ``irq``
=========  ==================  ===========================================

Both pins are asynchronous inputs. Each passes through a two-stage
synchronizer on its own clock, for assertion and for release. The
registers behind it take their reset at the third rising edge after the pin
falls and leave it at the third rising edge after the pin rises. Both
clocks must therefore run whenever a reset is applied. The resets are
independent, and either can be applied alone at any time:

* After ``rst_n`` is released, the core runs a 256-cycle initialization pass
  (``STATUS.init_done`` rises at its end). Until then framer bytes are
  ignored, ``vd_valid`` is low, and the AXI slave holds its ready outputs
  low. A frame in progress at a core reset is lost without a verdict.
* While ``aresetn`` is low, every AXI ready and valid output and ``irq`` are
  low. The framer path and the verdict link keep running. A register access
  that the core had already taken is still completed (a write takes effect, a
  clear-on-read clears) but gets no response.

Port timing budgets
-------------------

=====================  =========  =====================================  ==========
interface              clock      budget outside the block               load
=====================  =========  =====================================  ==========
``fr_valid``,          clk        4.8 ns input delay
``fr_chan``,
``fr_data``
``vd_valid``,          clk        5.4 ns output delay, 5.4 ns input      10 fF
``vd_data``,                      delay on ``vd_ready``
``vd_ready``
``s_axi_*``            aclk       12 ns each way                         20 fF
``irq``                aclk       12 ns                                  20 fF
``scan_en``,           shift      16 ns each way in shift mode           10 fF
``test_mode``,
``scan_in``,
``scan_out``
``rst_n``,             shift      16 ns in shift mode, asynchronous in
``aresetn``                       functional use
=====================  =========  =====================================  ==========

Every input is budgeted as driven by ``sky130_fd_sc_hd__buf_4``. Every output
is driven from a register of its own clock. The registers on port paths sit
within 0.4 ns of their clock's mean arrival at every corner, so the budgets
hold against the clock at the pins. ``irq`` is a level, active high,
registered on ``aclk``.

Verdict link
------------

The verdict link is a 64-bit valid/ready interface on ``clk``. The framer
cannot be stalled, so the block cannot hold back verdicts for long. The
buffer manager must keep ``vd_ready`` low for at most 16 cycles in total
since the last cycle in which ``vd_valid`` was low. Note that this counts
every low cycle since then, not only consecutive ones. Within that bound no
verdict is lost. Beyond it, a verdict that finds the 16-entry queue full is
dropped, ``VERDICT_OVERFLOW`` counts it and ``IRQ_STATUS.verdict_overflow``
is set.

Uncontended, a verdict follows the closing flag by 6 cycles, within the
8-cycle budget of the buffer manager's cut-through buffer. Each closed frame
gets exactly one verdict, in closing order. A held fragment later gets one
release word, sent only in cycles in which no verdict is waiting.

AXI4-Lite
---------

The slave handles one access at a time and is timed on ``aclk``. A read of
a statistics counter can wait up to 256 ``clk`` cycles for a cycle in which
its SRAM is free, so the fabric must not time out an access in less than
that. Unlisted addresses return SLVERR.

Power
-----

Signals use met1 to met4 only. The supply grid has met1 rails under the
cell rows, vertical met4 straps inside the block and horizontal met5 straps
across it:

=====  ==========  ======  =============  =======  ====================
layer  direction   width   pitch per net  per net  first centres
=====  ==========  ======  =============  =======  ====================
met5   horizontal  1.6 um  27.2 um        81       VSS y = 24.48,
                                                   VDD y = 38.08
met4   vertical    1.6 um  54.28 um       49       VSS x = 23.69,
                                                   VDD x = 50.83
=====  ==========  ======  =============  =======  ====================

The met5 straps are the block's ``VDD`` and ``VSS`` pins. They run across
the whole core, from x = 10.12 to 2,663.86, and the two nets alternate
13.6 um apart, up to VSS at y = 2,200.48 and VDD at y = 2,214.08. The met4
straps are cut around the SRAMs and are not pins. Because met4 also carries
signals, its straps are half as dense as the kit's default. Each SRAM's
met4 supply stripes join the met5 straps that cross it, and the top makes no
connection to the macros.

The block holds its own static drop within 3% per rail (54 mV at 1.80 V)
from its met5 straps to the cells, with 4 mW in every SRAM. The top's drop
adds to that. met5 is the kit's top metal, and the abstract LEF obstructs
it over the block from x = 10.12 to 2,663.86 um, so the top can join the
straps only at their ends, in the margins at the west and east edges.
Sign-off therefore feeds each rail only there: at both ends of each of its
81 met5 straps (x = 10.92 and 2,663.06 um), 162 points a rail, the rest of
the strap carrying current like any other wire. The sign-off
configurations list the points, written from the floorplan's straps by
``make feed-points``.

With that feed, sign-off's static drop at the workload run's power
(116.0 mW at the typical corner, 34.9 mW of it in the ten SRAMs) on
release 1.1's layout of record, rebuilt from commit 0da9b8c, is:

=====  =========  =========  =====================================
rail   drop       drop (mV)  worst point
=====  =========  =========  =====================================
VDD    0.290%     5.21       T1, at (1,336.99, 1,965.54)
VSS    0.298%     5.36       T1, at (1,336.99, 1,965.54)
=====  =========  =========  =====================================

Because the SRAM power rests on the kit's typical Liberty and the 4 mW per
macro, the drop is an estimate as well. Fed over the whole length of every
met5 strap, as sign-off held it before, the same layout read 0.073% and
0.038%, so the end feed costs about 4 mV, well within the block's 54 mV.

In idle (flags on every channel, AXI quiet) the standard cells take at most
15% of their full-load power. That holds while every enabled channel sees
flags (see Known limits).

SRAMs
-----

The block contains ten OpenRAM macros from the sky130 kit:

========================================  =====  =============================
macro                                     count  instances
========================================  =====  =============================
``sky130_sram_1kbyte_1rw1r_32x256_8``     8      ``u_deframer`` (D0, D1),
                                                 ``u_tracker`` (T0 to T2),
                                                 ``u_statistics`` (S0 to S2)
``sky130_sram_2kbyte_1rw1r_32x512_8``     2      ``u_injector.u_hold_queue``
                                                 (Q0, Q1)
========================================  =====  =============================

Their supply pins (``vccd1``, ``vssd1``) connect to the block's grid. The
kit gives typical Liberty only, so the block's timing derates their arcs by
10%, and power and timing figures that rest on them are estimates. The
macros have no reset and no built-in test, and their contents are written by
the initialization pass after each core reset. The block contains no other
hard IP.

Test mode and scan
------------------

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
north edge. The AXI domain's registers are on chains of their own. For
shift, set ``test_mode`` and ``scan_en`` high and run both clocks at 25 MHz
with the same edge alignment as in functional mode. ``test_mode`` enables
every clock gate and makes both reset pins act directly, without their
synchronizers, and the tester drives the resets in step with the scan
inputs. In functional use ``test_mode`` and ``scan_en`` must be tied low.

Revisions and hand-off views
----------------------------

The base revision is for every customer. The change-order revision adds one
register bit, ``CONTROL.discard_beyond`` (bit 1, reset 0). With the bit set,
a fragment beyond its bundle's window counts as one loss and is discarded,
and the window and the expected sequence number stay where they were. With
the bit clear the revision behaves at every port exactly as the base, cycle
for cycle. ``rst_n`` clears the bit and an AXI reset alone leaves it as it
was. The change order's document, section What "discarded" means, gives
the full rule.

The two revisions have the same outline, pins and SDC, and the same macro
name (``kimberlite``). A chip takes one or the other. ``make handoff``
writes the views of both, the base to ``build/handoff`` and the change order
to ``build/handoff-eco``, with the same file names in each:

==========================  ==================================================
file                        contents
==========================  ==================================================
``kimberlite.gds``          the layout
``kimberlite.lef``          abstract with pins and obstructions
``kimberlite.v``            the routed netlist
``kimberlite_func.sdc``,    the constraints by mode, which source sign-off's
``kimberlite_shift.sdc``    SDC helpers for the port budgets
``kimberlite_CORNER.spef``  parasitics at each corner, extracted with the
                            kit's maximum, nominal or minimum deck
``kimberlite_CORNER.lib``   timing model at ss_100C_1v60, tt_025C_1v80 and
                            ff_n40C_1v95, each written in a session of its own
==========================  ==================================================

The timing models come from the functional SDC without its
``set_driving_cell`` (the script writes that copy beside them as
``kimberlite_func_views_CORNER.sdc``), since a timing model counts the
driving cell into every input arc. The integrating top applies its own.
The SRAMs have typical views only, so arcs through them are estimates at
the slow and fast corners.

What the top must provide
-------------------------

* ``clk`` and ``aclk`` from one generator, ``aclk`` = ``clk`` / 2, each
  rising edge of ``aclk`` within the window given under Clocks.
* A clock tree that ends at the ``clk`` pin at (0.40, 1,118.26) on met3 and
  drives its load of about 60 fF.
* Resets with the minimum low times above, with both clocks running.
* A buffer manager that keeps the ``vd_ready`` bound.
* An AXI4-Lite master on ``aclk`` that waits at least 256 ``clk`` cycles
  before timing out an access.
* ``test_mode`` and ``scan_en`` low in functional use.
* A feed to both ends of every met5 strap of ``VDD`` and ``VSS``, with the
  top's own drop added to the block's 3%.

Known limits
------------

The block has these limits in both revisions. Software and the test
procedures that drive it should allow for them.

* A repeat of a fragment that its bundle already received in order is
  counted late, not duplicate, because the tracker keeps no record of the
  numbers below the expected one. For example, with an expected number of
  1000, fragment 1000 moves it to 1001, and the same fragment again is
  late. A link that repeats
  its frames therefore shows up in the late counters. Keeping such a record
  would add to the tracker's one-cycle window loop, which is the critical
  path of the block (design review, R28).
* Held fragments are released in the order of their holds, through one
  queue for every rule, channel and bundle. A short delay held behind a long
  one therefore waits for it. For example, a delay of 1.0 ms held just after
  one of 5.0 ms leaves about 5.0 ms after its hold. With 512 fragments held,
  further delays are not held but passed with the rule's hit set, and
  ``HOLD_OVERFLOW`` counts them (design review, R27).
* One enabled channel that never sees a flag (a failed link sending all
  ones) keeps the channel table's and the deframer's clock branches open on
  every flag of every channel. That costs about 2 mW more than the idle
  figure, which is a hand estimate that no run has measured (design review,
  R25). Clearing the channel's enable bit removes it from the gates' enables.

In the change-order revision with ``discard_beyond`` set, a bundle whose
sender jumps more than 63 numbers ahead is never moved again by its
fragments, which stay beyond the window or late. Software must restart such
a bundle with ``BUNDLE_COMMAND``.
