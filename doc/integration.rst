Kimberlite-MLM integration notes
================================

Kimberlite-MLM is one hard macro of about 2,620 x 2,220 um that sits between
the channelized framer (west) and the capture buffer manager (east), with
its register interface toward the fabric (south). It is placed and routed
flat in sky130hd and delivered as GDS, LEF, Liberty, a netlist, SPEF and
SDC, in a base revision and a change-order revision with the same outline
and pins. The outline is fixed at RTL freeze. Ports and registers are given
in the interface specification, and the structure behind them in the design
specification. These notes list what the chip top must provide and what it
can rely on.

Clocks
------

======  ============  ============  =======================================
port    functional    scan shift    notes
======  ============  ============  =======================================
clk     83.3 MHz      25 MHz        core clock
aclk    41.7 MHz      25 MHz        ``clk`` divided by 2, same generator
======  ============  ============  =======================================

The two clocks must come from one generator, with the rising edges of
``aclk`` aligned to every other rising edge of ``clk`` at the pins. The block
times all paths between them as synchronous and has no synchronizer between
the domains, so an offset between the pins adds directly to those paths.
The target for each tree's insertion delay is 3.5 ns at the slow corner,
and the two trees' mean insertion delays are matched within 0.6 ns. The
layout of record (the repair layout of dcd9a84) misses the first: the core
clock reaches its registers and SRAM clock pins 3.35 to 4.02 ns after the
pin at the slow corner (mean 3.61 ns; latest 2.21 ns typical, 1.43 ns
fast), the AXI clock by 3.73 ns at the latest, with means 0.10 ns apart
(own clock-tree check, extracted). The top should therefore deliver the two pins with their
edges aligned within its own clock skew budget for synchronous blocks, and
allow for that insertion where it times paths into the block.

Both clocks must run whenever a reset is applied, because the resets are
synchronized inside the block.

Resets
------

=========  ========  ==================  ===========================================
pin        edge      minimum low time    effect
=========  ========  ==================  ===========================================
rst_n      west      4 ``clk`` cycles    core domain: every unit, the statistics
                                         and the register file
aresetn    south     4 ``aclk`` cycles   AXI domain: the AXI4-Lite slave and ``irq``
=========  ========  ==================  ===========================================

Both pins are asynchronous inputs. Each passes through a two-stage
synchronizer on its own clock, for assertion and for release, so the reset
acts two edges after the pin changes. The resets are independent, and either
can be applied alone, at any time:

* After ``rst_n`` is released, the core runs a 256-cycle initialization pass
  (``STATUS.init_done`` rises at its end). Until then framer bytes are
  ignored, ``vd_valid`` is low, and the AXI slave holds its ready outputs
  low. A frame in progress at a core reset is lost without a verdict.
* While ``aresetn`` is low, every AXI ready and valid output and ``irq`` are
  low. The framer path and the verdict link keep running. A register access
  that the core had already taken is still completed (a write takes effect, a
  clear-on-read clears) but gets no response.

In ``test_mode`` both reset pins act directly, without the synchronizers.

Pins and timing budgets
-----------------------

=====================  =====  =========  =====================================  ==========
interface              edge   clock      budget outside the block               load
=====================  =====  =========  =====================================  ==========
``fr_valid``,          west   clk        4.8 ns input delay                     
``fr_chan``,
``fr_data``
``vd_valid``,          east   clk        5.4 ns output delay, 5.4 ns input      10 fF
``vd_data``,                             delay on ``vd_ready``
``vd_ready``
``s_axi_*``            south  aclk       12 ns each way                         20 fF
``irq``                south  aclk       12 ns                                  20 fF
``scan_en``,           north  shift      16 ns each way in shift mode           10 fF
``test_mode``,
``scan_in``,
``scan_out``
``clk``, ``rst_n``     west
``aclk``, ``aresetn``  south
=====================  =====  =========  =====================================  ==========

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

The block's supply pins ``VDD`` and ``VSS`` are its met5 horizontal straps,
1.6 um wide with one of each net every 27.2 um, which run across the whole
block and meet the top's straps. Signals use met1 to met4 only. The
block holds its own static drop within 3% per rail (54 mV at 1.80 V) from
its met5 pins to the cells, with 4 mW in every SRAM, so the top's drop adds
to that. Estimated current at full load is about 29 mA per rail: about 13 mW
of standard cells and 40 mW for the ten SRAMs. In idle (flags on every
channel, AXI quiet) the standard cells take at most 15% of their full-load
power. That holds while every enabled channel sees flags (see Known limits).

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

Their supply pins (``vccd1``, ``vssd1``) connect to the block's grid, so the
top makes no connection to them. The kit gives typical Liberty only, so the
block's timing derates their arcs by 10%, and power and timing figures that
rest on them are estimates. The macros have no reset and no built-in test;
their contents are written by the initialization pass after each core reset.
The block contains no other hard IP.

Scan
----

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
north edge. The AXI domain's registers are on chains of their own. For shift,
set ``test_mode`` and ``scan_en`` high and run both clocks at 25 MHz with the
same edge alignment as in functional mode. ``test_mode`` enables every clock
gate and makes both reset pins act directly. In functional use
``test_mode`` and ``scan_en`` must be tied low.

What the top must provide
-------------------------

* ``clk`` and ``aclk`` from one generator, ``aclk`` = ``clk`` / 2, rising
  edges aligned at the pins.
* Resets with the minimum low times above, with both clocks running.
* A buffer manager that keeps the ``vd_ready`` bound.
* An AXI4-Lite master on ``aclk`` that waits at least 256 ``clk`` cycles
  before timing out an access.
* ``test_mode`` and ``scan_en`` low in functional use.
* Power straps onto the block's met5 pins, with the top's own drop added to
  the block's 3%.

Known limits
------------

The block has these limits in both revisions. Software and the test
procedures that drive it should allow for them.

* Held fragments are released in the order of their holds, through one
  queue for every rule, channel and bundle. A short delay held behind a long
  one therefore waits for it. For example, a delay of 1.0 ms held just after
  one of 5.0 ms leaves about 5.0 ms after its hold. With 512 fragments held,
  further delays are not held but passed, and ``HOLD_OVERFLOW`` counts them
  (design review, R27).
* A repeat of a fragment that its bundle already received in order is
  counted late, not duplicate, because the tracker keeps no record of the
  numbers below the expected one. A link that repeats its frames therefore
  shows up in the late counters. Keeping such a record would add to the
  tracker's one-cycle window loop, which is the critical path of the block
  (design review, R28).
* One enabled channel that never sees a flag (a failed link sending all
  ones) keeps the channel table's and the deframer's clock branches open on
  every flag, about 2 mW more than the idle figure (design review, R25).

Hand-off views
--------------

``make handoff`` writes the views of the layout of record to
``build/handoff``:

==========================  ==================================================
file                        contents
==========================  ==================================================
``kimberlite.gds``          the layout
``kimberlite.lef``          abstract with pins and obstructions
``kimberlite.v``            the routed netlist
``kimberlite_func.sdc``,    the constraints by mode; they source sign-off's
``kimberlite_shift.sdc``    SDC helpers for the port budgets
``kimberlite_CORNER.spef``  parasitics with the kit's deck for the corner
``kimberlite_CORNER.lib``   timing model at ss_100C_1v60, tt_025C_1v80 and
                            ff_n40C_1v95, each written in a session of its own
==========================  ==================================================

The timing models come from the functional SDC without its
``set_driving_cell`` (the script writes that copy beside them as
``kimberlite_func_views_CORNER.sdc``), since a timing model counts the
driving cell into every input arc; the integrating top applies its own.
The SRAMs have typical views only, so arcs through them are estimates at
the slow and fast corners.
