Kimberlite-MLM design specification
===================================

Kimberlite-MLM watches the member links of multilink PPP bundles and impairs
them on purpose. The channelized framer delivers one byte per cycle, tagged
with its channel. The deframer finds the HDLC frames of 256 channels and
checks their FCS, and the parser turns each closed multilink fragment into a
64-bit descriptor. Two units take that descriptor in the same cycle. The
injector decides what the capture buffer manager does with the frame and
sends one verdict per closed frame. The reorder tracker classifies the
fragment against its bundle's window and feeds the statistics, which software
reads and clears over AXI4-Lite.

The block is built in sky130hd for 83.3 MHz (12.0 ns) at the slow corner
(ss, 1.60 V, 100 C). It has ten SRAM macros and, at the first synthesis,
about 48,000 standard cells with 12 rules (the statement of work estimated
35,000, and the channel table alone takes about 15,500). It is one hard macro, placed and routed flat. Everything seen at the
ports and in the registers is given in the interface specification, and the
signals between units in the unit interfaces. This document covers how the
block is built and why.

Units
-----

============================  ===================  ==========================================  ==========
unit                          module               contents                                    memories
============================  ===================  ==========================================  ==========
deframer                      ``kml_deframer``     input stage, HDLC hunt, flag, abort,        D0, D1
                                                   destuffing, CRC-16 and CRC-32 per channel
channel tables                ``kml_deframer``     per channel: bundle, enable, mapped,        flip-flops
                                                   FCS-32, short format, frame state, the
                                                   long format's upper 12 sequence bits
parser                        ``kml_deframer``     ACFC, PFC, MP short and long headers,       none
                                                   B and E, the descriptor
injector                      ``kml_injector``     ``RULES`` rule engines, the LFSR, the       Q0, Q1
                                                   hold queue, the verdict queue
reorder tracker               ``kml_tracker``      per bundle window, the window loop, the     T0, T1, T2
                                                   sweep
statistics                    ``kml_statistics``   12 counters per bundle, maximum reorder     S0, S1, S2
                                                   depth, clear-on-read
register interface            ``kml_axi_slave``,   AXI4-Lite slave and ``irq`` (AXI domain),   none
                              ``kml_regfile``      register file and initialization pass
============================  ===================  ==========================================  ==========

The deframer keeps a 64-bit context per channel: the CRC in D0 and, in D1,
the short sequence field, B, E, the length, the frame phase and the escape
state. The long format's upper 12 sequence bits do not fit, so they live in
the channel table, which is written once per frame. The sequence format is
negotiated per bundle and cannot be read from the MP header, so the channel
table carries it and the descriptor passes it on. A flag on a channel that is
not inside a frame is dropped at the input stage, using the frame state held
in flip-flops, so idle links never reach the context SRAMs. Only the enable
bit and the frame state are looked up by the input register's channel. The
bundle, the format, the FCS select and the upper sequence bits are read one
stage later by the read stage's channel, which changes only when a byte is
accepted, so the wide table multiplexer stays still while flags arrive on
every channel. A configuration write in the cycle in which a byte is looked
up has already replaced the entry when the byte reaches the read stage, so
that byte takes the entry's old value from the register answer, which the
write loaded at the same edge.

The injector has ``RULES`` rule engines, 12 in this build. The parameter may
take any value from 12 to 20 after trial synthesis, and nothing in the design
assumes one of them. Each engine has its own configuration registers behind
one clock gate, its every-Nth counter, and its MATCHES and ACTIONS counters. The descriptor is
registered once more at the rule array because it fans out to every rule.
Each rule draws 16 bits per fragment from a 521-bit LFSR that advances by
16 x ``RULES`` bits for every fragment, so no two draws share a bit. The
seed is a register, so the reference model predicts every verdict.

Pipeline and latency
--------------------

The edges below are counted from the rising edge that samples the closing
flag. The budget is 8 cycles from that edge to the edge at which the buffer
manager can take the verdict.

====  ==============================================================
edge  stage
====  ==============================================================
0     input register samples ``fr_valid``, ``fr_chan``, ``fr_data``
1     context read address taken by D0 and D1
2     context word registered behind the same-channel bypass mux,
      with the channel's configuration and upper sequence bits
3     destuffing, CRC check and close detection, descriptor
      registered, context write issued
4     descriptor registered again at the rule array
5     rule match vector registered
6     priority, every-Nth and random decision, verdict registered
      at the output
7     spare
====  ==============================================================

The verdict is registered at edge 6, which the interface specification
counts as a latency of 6 cycles, and the buffer manager can take it at edge
7. That leaves one spare edge against the budget of 8, kept for a timing fix
that needs one more register stage.

The framer cannot be stalled, so every unit behind it takes one descriptor
per cycle. The verdict output has a 16-entry queue behind the output
register, bypassed when empty. Releases of held fragments use the link only
in cycles in which no verdict is waiting.

Verdict queue bound
~~~~~~~~~~~~~~~~~~~

Count from the last cycle in which ``vd_valid`` was low. At that point the
output register and the queue are empty. At most one verdict arrives per
cycle, and one leaves in every cycle in which ``vd_ready`` is high, so the
number of verdicts waiting never exceeds the number of cycles with
``vd_ready`` low since then. The output register may hold a release rather
than a verdict, so all of these verdicts can be in the queue. A queue of 16
entries therefore loses nothing as long as ``vd_ready`` is low for at most
16 cycles in total since ``vd_valid`` was last low, which is the bound that
the interface specification states. Note that the count is a total and not
a run of consecutive cycles. Two runs of 10 low cycles separated by one high
cycle during back-to-back closes leave 20 verdicts waiting, 19 of them in the
queue.

Reorder tracker
---------------

Each bundle's window is one row in each of three SRAMs, addressed by the
bundle number. The tracker uses 64 of the 256 rows, so the two upper address
bits are tied low.

=====  ==========================================================
SRAM   row
=====  ==========================================================
T0     [23:0] expected number E, [24] synchronized, [25] mark
       valid, [31:26] mark position
T1     receive bitmap for the numbers whose low six bits are 0 to 31
T2     receive bitmap for the numbers whose low six bits are 32 to 63
=====  ==========================================================

The bitmap is a ring indexed by the sequence number's low six bits, so
setting a bit needs a decoder and advancing the window needs a priority
encoder and a mask, with no shifter. The mark is the highest received number
at the last sweep visit, kept as its ring position. The idle value of every
row is zero, which is an unsynchronized bundle. In the short format E is
kept modulo 4096, so its upper 12 bits stay zero.

Tracker pipeline
~~~~~~~~~~~~~~~~

A tracker slot is a fragment, another descriptor, a sweep step or a register
access (a read of a window or a restart). In the pipeline numbering above,
the descriptor is registered at edge 3:

====  ===============================================================
edge  stage
====  ===============================================================
4     T0, T1 and T2 take the read address (the slot's bundle)
5     row registered through the 2:1 bypass mux
6     loop result registered in the loop register, with registered
      copies of the loop's inputs for the statistics
7     the SRAMs take the write from the loop register, and the class,
      holes passed over and timeouts are registered
8     update registered on the statistics update bus
====  ===============================================================

A slot therefore sees the SRAM row as it was before the three slots ahead of
it wrote theirs, and the last three updates are bypassed:

* the slot one ahead is still in the loop, so the loop register is fed back
  into the loop input when its bundle matches;
* the slot two ahead is in the loop register during the read, and the slot
  three ahead is being written at the falling edge of the read, which
  returns X. The bypass input of the 2:1 mux in front of the row register
  holds the newer of the two that matches, selected from registered bundle
  numbers, so only the 2:1 mux stands between the SRAM data pins and the
  register.

The window update is a one-cycle loop because two fragments of one bundle
can close on consecutive cycles and each must see the other's update. The
loop runs from the loop register and row register through the bypass
selection, the sequence offset (modulo 4096 or 2^24), the bitmap set, the
window slide and the first-zero search to the loop register. It ends in a
keep mux whose select (``keep_window``) is decoded early from the offset,
because late and duplicate fragments leave the window alone. Everything
that only feeds the statistics (the class, the holes passed over, the
timeouts and the reorder depth) is computed one stage later from the
registered copies. The loop must keep 0.6 ns of setup slack and the keep
select 1.5 ns on the routed base, for the change order below.

A sweep visit needs the bundle's modulus but carries no fragment, so the
tracker keeps the sequence format of each bundle's most recent fragment in
64 flip-flops.

Slot sources
~~~~~~~~~~~~

A descriptor always takes the slot of its cycle. In a cycle with no
descriptor, a waiting register access goes first, then a waiting sweep step.
Register accesses come first because the register bus carries one access at
a time and each takes an AXI round trip, so they can never fill the free
cycles. The other order would let a sweep interval of 1 hold back a restart
or a window read for as long as the interval stays at 1.

At most 256 descriptors come back to back, because each needs a channel
inside a frame and no byte of such a run opens one. After such a run, a
free cycle can go to a register access and the byte in it can open one more
frame, so a sweep step waits at most 258 cycles for its slot.

Sweep
~~~~~

A 16-bit counter counts ``SWEEP_INTERVAL`` cycles (N) and then makes a visit
due. The counter runs on while the visit waits for its slot. A visit that
falls due while the previous one still waits is dropped, which can happen
only when N is below 259. Visits go to bundles 0, 1, ... 63 in turn, and a
dropped visit does not move the sweep on to the next bundle. For N of 259
or more each bundle is therefore visited every 64N cycles.

A hole appears when a later number is received. The first visit after that
comes within 64N cycles and records a mark at or above the later number.
The next visit, 64N cycles on, times out every hole below the mark. A hole
is therefore timed out between 64N and 128N cycles after it appeared, and the
slot wait can move either end by up to 258 cycles. With the default N of
4096 that is 262,144 to 524,288 cycles, or 3.1 ms to 6.3 ms. The bound holds
for N of 259 or more. Below that, dropped visits under traffic can delay a
timeout beyond 128N + 258 cycles.

N must be long enough for ordinary reordering across links. A member channel
can get one byte in 256 cycles, so a fragment of L bytes can take 256 L
cycles to arrive while a shorter one on another link overtakes it. No such
fragment is timed out as long as 64N > 256 L, that is N > 4 L. The default
covers fragments of up to 1,024 bytes. Bundles that carry 2,047-byte
fragments on fully channelized links need N of 8,192 or more.

Statistics
----------

Each bundle has twelve 32-bit counters: fragments by class in S0, bytes by
class in S1, and losses, timeouts, FCS errors and format errors in S2, four
rows per bundle in each SRAM. Every tracker slot makes at most one update,
which touches at most one row in each SRAM, and all of a slot's updates are
made in one stage. Each SRAM's read-modify-write loop bypasses its recent
updates in the same way as the tracker. A clear-on-read from AXI enters the
same pipeline and takes a cycle in which its SRAM has no update, so a read
and an update of one counter always happen in pipeline order. Injector drops
are counted per rule in the injector, which keeps the tracker slot to one
row per SRAM.

Clocks and resets
-----------------

=============  ======  ============  ===============================================
clock          port    period        domain
=============  ======  ============  ===============================================
``core_clk``   clk     12.0 ns       everything but the AXI slave
``axi_clk``    aclk    24.0 ns       AXI4-Lite slave, its response path, ``irq``
=============  ======  ============  ===============================================

In scan shift both clocks are 40.0 ns (25 MHz). The top's clock generator
divides the core clock by two, so ``aclk`` rises on every other ``clk``
edge, within the offset window that the integration notes give under Clocks.
The two are timed as synchronous clocks and no synchronizer stands between
them. The AXI domain holds the slave's channel registers, its response path
and the ``irq`` register. Configuration, statistics and everything else are
in the core domain.

A register access crosses between the domains as a four-phase handshake of
levels. The slave raises ``request`` only while the core's ``answer`` and
``busy`` are low, and drops it only after ``answer`` rises. The core takes a
request when ``busy`` is low, raises ``answer`` when the access is done,
drops it once ``request`` is low, and drops ``busy`` in the cycle after.
``busy`` covers the case in which the AXI side is reset while the core is
still working on an access. The slave cannot raise a new request until the
core has finished the old one and its answer has fallen, so an old answer
can never complete a new request.

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Each pin
passes through a two-stage synchronizer on its own clock, for assertion and
for release, so every transition that a reset starts begins at a clock edge
and is timed like any other path. The registers take their reset values at
the third rising edge after the pin falls and leave reset at the third
rising edge after it rises. In ``test_mode`` the pins drive the resets
directly. Every register uses a synchronous reset.

========  =================  ======================================================
reset     minimum low time   why
========  =================  ======================================================
rst_n     4 ``clk`` cycles   the registers take their reset at the third edge
                             after the pin falls and stay in reset for as many
                             edges as the pin was low. The core registers need
                             one edge, and ``core_ready`` low must be seen at an
                             ``aclk`` edge, which comes at every other edge.
aresetn   4 ``aclk`` cycles  as above on ``aclk``. The slave registers need one
                             edge. If the core has finished its access, its
                             answer and busy fall within 3 ``clk`` cycles of the
                             dropped request, inside the reset. Otherwise
                             ``busy`` holds off the slave's next request until
                             they do.
========  =================  ======================================================

Both clocks must run during a reset. After ``rst_n`` is released the core
runs the initialization pass, which writes the idle value into every SRAM
row in 256 cycles. Until it ends, framer bytes are dropped and the slave
takes no request that needs the core. A reset of the AXI domain alone stops
no core activity. The framer path and the verdict link keep running, and an
access that the core had taken is completed without a response. A reset of
the core domain alone leaves the slave waiting with its accepted transfer,
which is performed after the initialization pass.

Memories
--------

===================  ======================================  =================  =================
instances            macro                                   size (um)          read port faces
===================  ======================================  =================  =================
D0, D1, T0, T1, T2,  ``sky130_sram_1kbyte_1rw1r_32x256_8``   479.78 x 397.50    its unit's logic
S0, S1, S2
Q0, Q1               ``sky130_sram_2kbyte_1rw1r_32x512_8``   683.10 x 416.54    its unit's logic
===================  ======================================  =================  =================

All ten are 1rw1r macros used as one read port (port 1) and one write port
(port 0), so a read and a write can happen in every cycle. They are reached
only through ``kml_sram_256x32`` and ``kml_sram_512x32``. A read address is
taken at a rising edge and the data appear after the following falling edge,
so the read has half a cycle from the macro's data pins to a register, and
only a 2:1 bypass mux may stand between them. A read of the row that port 0
writes in the same cycle returns X, which is why each read-modify-write loop
keeps its recent updates in registers. Nothing in the macros is reset, and
the initialization pass writes every row that needs an idle value.

The macros have typical Liberty only. Their timing arcs carry a 10% derate,
figures that rest on them are estimates, and the 0.04 ns limit on their pin
slew is handled as the sign-off tool's notes for sky130hd describe.

Floorplan
---------

Core area
~~~~~~~~~

Starting utilization is measured as sign-off measures it: synthesized cells,
taps and macros over the core area. The macros come to 2.09 mm2 (eight at
0.191 mm2 and two at 0.285 mm2). The plan took 0.46 mm2 of cells for the
estimated 35,000 cells, which gave a core of 5.54 mm2. The first synthesis
(the run record "Synthesis settings at full size") has 0.62 mm2 of cells
with 16 rules, about 0.58 mm2 with 12. At 46%:

  core area = (0.58 + 2.09) mm2 / 0.46 = 5.80 mm2

for example 2,620 x 2,220 um (aspect 1.18). At RTL freeze the outline was
computed from the synthesized netlist in the same way. Taps stand every 28 um
along each row, alternating between neighbouring rows, so they take a fixed
share t of the row area outside the macros (1.6% with the tap cell's width):

  core area = (cells + macros x (1 - t)) / (0.46 - t)

The synthesized netlist had 0.546 mm2 of cells, which gave a core of
2,653.74 x 2,214.08 um at aspect 1.2, its height a whole number of 2.72 um
rows and its width a whole number of 0.46 um sites. The die keeps 10.12 um
(x) and 10.88 um (y) around the core for the pins, 2,673.98 x 2,235.84 um in
all (5.98 mm2). This outline is now fixed in the floorplan settings, and the
floorplan check holds the synthesized netlist to 46% +/- 1% in it.

Macro ring
~~~~~~~~~~

The macros form a ring around one central logic region, placed by the data
flow:

* West: D0 above D1, each with its read port facing a horizontal channel
  between them that holds the deframer, the channel tables and the parser.
  The framer pins, ``clk`` and ``rst_n`` are on the west edge at the height
  of that channel.
* East: Q0 above Q1 in the same arrangement, with the hold queue and the
  verdict queue between them and the ``vd_*`` pins on the east edge.
* North: T0, T1 and T2 in a row, read ports facing south, with the tracker
  loop directly below them.
* South: S0 and S1 left of the centre line and S2 right of it, read ports
  facing north, with a corridor between them for the AXI pins. The AXI
  slave, the register file and the statistics logic sit above it.
* Centre: the rule array, between the parser and the hold queue. Each rule's
  configuration registers are placed with its engine.

The ring fits the example outline with these sums, taking 60 um for every
channel:

==================  ===========================================================
band                sizes (um)
==================  ===========================================================
north row           3 x 479.78 + 2 x 60 = 1,559 wide, within 2,620
north and south     397.50 + 60 + 60 = 517.5 each, leaving 2,220 - 1,035 =
bands               1,185 in height for the west and east columns
west column         2 x 397.50 = 795, leaving up to 390 for the deframer
                    channel
east column         2 x 416.54 = 833, leaving up to 352 for the queue channel
centre              2,620 - (60 + 479.78 + 60) - (60 + 683.10 + 60) = 1,217
                    wide and 1,185 high for the rule array and the loops
==================  ===========================================================

Channels
~~~~~~~~

Port 0's pins are mostly on a macro's bottom edge and port 1's on its top
edge, but the address bits, the selects and, on the 512x32, ``clk0`` are on
the sides. The pin sides are therefore read from the LEF, and every macro
has a routing channel on all four sides and never sits flush against the
core edge or another macro. A port has up to 48 signals (32 data, 9
address, 4 write mask, select, write enable, clock). A 60 um channel holds
88 met3 tracks (0.68 um pitch) when it runs horizontally and 130 met2 tracks
(0.46 um) when it runs vertically, about twice what one port needs. That
leaves room for cross traffic, the met4 straps and the tap rows, which need
at least 14 um. The placer is kept out of the channel mouths with soft
blockages where global routing shows overflow.

The region under the tracker loop and the register file is placed at no
more than 60% local density, for the change order.

The placer's target density is 0.40. The cells take about 16% of the core
outside the macros, and at the first target of 0.55 the placer packed the
channel table at that density in the deframer's channel. Its global route
then needed eight rip-up iterations to remove the overflow, and the nets
that it and the later repairs routed through the channel took long
detours round D1 (0.47 pF on one channel register's net between pins 245
um apart). At 0.40 the routed base on the same floorplan read -0.015 ns of
setup and one slew pin at sign-off's extraction, against -1.766 ns and 118
(runs record Release runs, section Placement density).

Pins
~~~~

=======  ==========================================================
edge     pins
=======  ==========================================================
west     ``clk``, ``rst_n``, ``fr_valid``, ``fr_chan``, ``fr_data``
east     ``vd_valid``, ``vd_data``, ``vd_ready``
south    ``aclk``, ``aresetn``, ``s_axi_*``, ``irq``
north    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=======  ==========================================================

Power grid
----------

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps
cut around the macros, and met5 horizontal straps over everything, which are
the block's supply pins for the top's straps. Each SRAM's met4 supply
stripes connect up to met5.

Static drop is held within 3% per rail, 54 mV at 1.80 V, with 4 mW in every
SRAM. The drops of the block and the chip add, so this budget runs from the
met5 pins to the cells. At full load the cells take about 13 mW and the ten
SRAMs 40 mW, so about 29 mA flows in each rail, or 5.3 mA per mm2 on
average. The power-grid script puts a 1.6 um met5 strap of each net every
27.2 um and a 1.6 um met4 strap every 54.28 um. As a worst case we take
every met5 strap as fed from its two ends only and loaded evenly along the
2,620 um width (sheet resistances from the kit's technology LEF):

============================  =================================================
part                          estimate
============================  =================================================
met5 straps                   81 straps per net carry 0.36 mA each. A strap has
                              0.0285 x 2,620 / 1.6 = 46.7 ohm, so the drop at
                              its middle is 0.36 mA x 46.7 ohm / 8 = 2.1 mV.
met4 straps                   a 27.2 um segment between met5 straps carries
                              8 uA over 0.8 ohm, under 0.01 mV
met1 rails                    0.48 um wide, 54.28 um between met4 straps,
                              under 0.01 mV
============================  =================================================

The SRAMs and the centre draw about twice the average density, so the
estimate for the worst point is about 5 mV, a tenth of the budget. The
margin is left for the via stacks and for the SRAMs' own supply stripes,
which this estimate does not cover. These figures rest on the cell power
estimate. The power-grid run record gives the measured drop.

Clock tree and scan
-------------------

Both clock trees are built at the slow corner to an insertion delay of at
most 3.5 ns, which matches the neighbouring blocks, and a skew of at most
0.6 ns over all registers and SRAM clock pins. The two trees' mean insertion
delays are matched within 0.6 ns as well, because the crossings between
them are timed as synchronous paths. The SRAM clock pins are balanced with
the registers that read them, except where the last repair pass trims the
tree (below), and the registers on port paths stay within 0.4 ns of their
clock's mean arrival at every corner.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` through ``kml_clock_gate``, test
enable from ``test_mode``) sit at each unit's branch near the root, on every
register group that has an enable, on each channel table entry and on each
rule's configuration.

Each tree is built by our own script before the tree builder runs. The unit
gates stand beside the clock pin on the west edge, which drives them
directly, together with a ``clkbuf_16`` that stands in for a gate in front
of the registers and leaf gates that have no unit gate. There is no root
buffer: the wire from the pin into the die belongs to each unit's top
stage instead. Below each unit gate a distribution of ``clkbuf_16`` fans out
to the leaves. At the bottom one buffer drives up to ten leaves within
160 um. Above it every buffer drives one wire to a single node of the level
below, so no net carries more than one long wire, and a node that is alone
in its group goes up a level without a buffer of its own. Once at most 12
nodes are left, each gets a top buffer beside the unit gate that drives the
wire from the pin to it. The free branch, which runs in idle, goes on
until at most 4 nodes are left, so that few of its wires cross the die.
Each leaf is a copy of the RTL's gate, or a ``clkbuf_4`` where the sinks
have no gate, and drives its sinks directly. A leaf takes as many sinks as
keep its estimated load within 36 fF, at most 16. The estimate counts the
clock pins and a wire of the half perimeter of the sinks' box at
0.17 fF/um, a tenth longer for each sink over three. That wire estimate is
close for compact groups, but the wires of sparse ones (five or six sinks
over 140 to 220 um) came to 10 to 22% more on the global route, so the
limit leaves room for that: at 42 fF, seven leaves read 150 to 160 ps at
their clock pins with the slow corner's wires and the typical cells. An
``sdlclkp_4`` drives 43 fF with about 140 ps there.

Once built, every stage is sized to its load, from the leaves up. Each
cell takes the smallest of ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
(``sdlclkp_2`` and ``sdlclkp_4`` for a leaf gate) that keeps the latest
sink below it under the sizing target: the core clock's 90th percentile
less 0.05 ns, with every stage at its largest cell. That is about where the
balance would bring an early branch with delay stages, so on early branches
a smaller cell takes the place of a delay stage. Where the sinks are
already later than that, the stage keeps its largest cell. A stage's output
slew stays within 0.45 ns at the slow corner, and a leaf gate's within
0.18 ns. The step reads the arrival at each cell's own loads, with the
whole stage swapped to one candidate, so a slower edge into the stage below
and a mix of masters in one stage are not in the reading. They move a
sink by up to about 0.07 ns, and the balance that follows reads the sinks
themselves.

Delay stages (``clkbuf_1``) then even out the arrivals at the slow corner.
Each top wire gets as many whole stages as fit below the 90th percentile
of the wires' latest leaves. A stage is 0.24 to 0.30 ns at the slow corner
once legalized, and the balance counts it as 0.27 ns. A wire can stay up
to one stage short of that target, and the skew budget carries one stage
for it. The leaves below are then brought to the
90th percentile of the leaves in whole stages. The AXI tree is built the
same way from ``aclk`` on the south edge and delayed at its root until its
mean arrival is within 0.3 ns below the core clock's. Delayed all the way
to the core's mean, its latest sink passed 3.5 ns.

The tree's wires run on met3 and met4. Every global route of the flow is
resistance-aware, since the router otherwise put long runs of top wires on
met1 and met2, whose resistance is nearly six times met3's. Delay stages
move again twice after the tree stage: at the routing stage on the global
route, and in the closure stage on the routed base's extraction, where a
delay stage alone below a gate whose enable is late also moves in front of
the gate. Once routed, that balance still leaves a few hundred sinks
between 3.45 and 3.59 ns, so the last repair pass trims the core tree on
the routed database. While a sink is over 3.40 ns in the pass's timing, it
takes out the delay stage on that sink's path with the least delay that
covers the excess and 0.1 ns more, as long as no sink of the branch can
fall below 2.9 ns. The rule unit's far top buffers have no delay stage, so
the rule unit's gate gets one clone beside it that drives them. A clone
loads the clock pin, which makes every sink about 0.045 ns later, so there
is only one. Some SRAM read clocks on the free branch (Q0, Q1, T1 and T2)
then run up to 0.36 ns ahead of the registers that read them, and those
paths are timed like any other.

The trim times the nets that it joins on their placement estimate, which
read a statistics register 0.069 ns early on release 1.1. The pass
therefore reads the latest sink again on the extraction of its own routed
edits. While that is over 3.43 ns (the target and 0.03 ns), the trim runs
again on that extraction, hold is repaired, and the edits are routed and
extracted again, for at most two more rounds. The pass's last line gives
the latest sink on the extraction that carries every edit, and the own
clock-tree check reads it on sign-off's extraction. The pass's extraction
uses sign-off's rules: on release 1.1's layout both read 3.467 ns.

Sizing by load alone, a step of the first tree for idle power, cost the
free branch's latest sink 0.36 ns in the second, so sizing now goes by the
slack of the sinks below each stage, and a late branch keeps its
``clkbuf_16``.

Each stage of the tree has a budget of insertion delay on the latest path
at the slow corner, on the global route's parasitics, and a budget of power
under load, at the typical corner in the testbench's workload run. The
delay rows follow the far units' path, the latest one, with the delays
measured on such paths at global route on release 1.1 and on the structures
tried for this one. They add up to more than the limit, which
is why the last repair pass trims: it takes the latest sinks from about
3.6 ns to 3.40 ns on its own extraction, and stops at 3.43 ns at most,
0.07 ns inside the limit. The power rows start from release 1.1's layout
of record and the global route of the structure before this one (runs
records Idle power, section Where the clock power goes under load, and
Clock power at full load):

==============================  =====  =====  =======  =======  ====================
stage                           delay  power  release  42 fF    sizing
                                (ns)   (mW)   1.1      at GR
                                              (mW)     (mW)
==============================  =====  =====  =======  =======  ====================
pin to unit gate                0.25   --     --       --       the SDC's ``buf_4``
                                                                driving about 60 fF
unit gates and stand-ins        0.70   0.1    0.08     0.07     at most 12 top
                                                                buffers
top wires and repeaters         1.40   1.0    1.30     0.99     wire from the pin,
                                                                repeater past
                                                                1,800 um
level 1 and above               0.50   7.0    15.18    6.22     one wire each,
                                                                sized to the slack
level 0                         0.35   6.0    15.15    5.27     up to ten leaves in
                                                                160 um, sized the
                                                                same
delay stages                    --     6.0    0.90     5.47     ``clkbuf_1``, 0.27 ns
leaf gates and buffers          0.45   6.0    9.58     5.13     36 fF estimated, 16
                                                                sinks
clock cells                            26.1   42.20    23.17
registers, logic and the rest          9.4    9.30     9.25
cells at full load                     35.5   51.50    32.41    limit 36
latest sink at global route     3.65
latest sink after the trim      3.43                            limit 3.5
==============================  =====  =====  =======  =======  ====================

The channel table's branch is open in every cycle of the workload and
holds most of the tree, so most of the budget is that branch's (18.1 of
the 23.2 mW of clock cells at 42 fF). Its leaves now differ in load by a
factor of six, and the balance evens them out with delay stages, which is
why that row rose from 0.9 to 5.5 mW. The budget leaves 0.5 mW to the
limit, and global route read 0.8 mW more than sign-off's extraction on
release 1.1. A gate for each group of the channel table's entries would
stop most of that branch in most cycles, at the cost of a change to the
RTL and to the change order's patch, and it is not part of this release.

Skew has 0.45 ns at the tree stage and 0.15 ns for routing. The trim's
floor of 2.9 ns can be undershot by up to 0.06 ns (R44), so the skew after
the trim is measured at every corner and mode, not derived.

The insertion limit and the idle-power target pull against each other. A
gate near the root stops the whole branch below it in idle, which the idle
target needs, but it puts a slow latch-based cell and its fanout on every
path. The budget settles this with one gate per unit at the pin and one at
each leaf, and with no leaf buffer. Leaf gates drive their sinks directly,
so a leaf costs one gate delay and nothing switches below a closed unit
gate. The cells that the budget adds to the idle clock load are the free
branch's delay stages below its stand-in buffer, a delay stage that moved in
front of a unit gate because the gate's enable was late, and the AXI tree's
root delay. Each is a ``clkbuf_1`` or ``clkbuf_4`` switching a few fF.

A unit gate beside the pin takes the clock about 2.8 ns before the
registers that launch its enable do. Every unit gate's enable is therefore
shallow. The channel table and the deframer pipeline open for any data byte
and for any flag while some enabled channel hunts or is in a frame, which
covers every accepted byte without the frame-state lookup. That term is an
OR over the current frame-state registers, never a registered copy: a data
byte followed by a flag on the same channel in the next cycle must find the
table open.

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
stitched by location after placement, with the AXI domain's registers on
chains of their own. No chain ends on a synchronizer's first stage. In shift
mode both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are held by
case analysis, and the scan ports have 16 ns each way.

Idle power
----------

Idle means that every channel carries back-to-back flags at one byte per
cycle, the rules are armed, the sweep runs and AXI is quiet. Full load is the
testbench's sustained workload. Standard-cell power in idle, SRAMs excluded,
must be at most 15% of full load at the typical corner.

Without care the idle case is far over. Clocking the deframer pipeline and a
sweep step in every cycle would keep about 780 registers busy, about 4.5 mW
against about 13 mW at full load, which is over 30%. The 15% target leaves
about 2 mW. We keep idle well below that in four ways:

* flags on channels that are not inside a frame are dropped at the input
  stage, so the context SRAMs, the parser and everything behind them stay
  still;
* the sweep makes one step every N cycles, not one in every free cycle;
* each unit's clock branch has a gate near its root, so an idle unit's tree
  does not toggle;
* nearly every register sits behind a clock gate.

Each unit gate is enabled by the unit's own activity, taken from registers
where possible, so that the enable settles well before the gate's setup
time at the slow corner.

======================  =====================================================
branch gate             open for
======================  =====================================================
channel table           reset, a register access and its answer, a data byte,
                        a flag while an enabled channel hunts or is in a
                        frame, an upper sequence write
deframer pipeline       reset, a data byte, a flag while an enabled channel
                        hunts or is in a frame, a byte in the read or update
                        stage, an upper sequence write, a descriptor
rule array              reset, a descriptor in the two rule stages, a hold
                        overflow, a register access and its answer, a seed
                        write
hold queue              reset, a verdict in the decision stage, a write, an
                        entry left to read ahead, a read landing, a buffered
                        entry
verdict queue           reset, a verdict or release offered, a valid output,
                        a queued verdict, an overflow
tracker                 reset, a descriptor, a register access or answer, a
                        sweep tick or pending visit, a slot in flight, a
                        statistics update
statistics              reset, initialization, an update, a register access
                        and its answer, a depth update, an operation in any
                        counter pipeline
register file           reset, initialization, an AXI request or access in
                        progress, an overflow, a seed write, an interrupt
                        level change
======================  =====================================================

What stays clocked in idle is the input stage, the sweep interval counter,
the hold-queue tick counter, the synchronizers, the AXI slave, and the clock
root with the branch gates, about 100 registers in all. On the placed
netlist, before the clock tree, this comes to about 1.2 mW, most of it the
input stage's frame-state lookup, against about 9.4 mW at full load (13%).
The clock tree's root adds to both runs alike, so the margin is small. The
project's idle-power script measures the ratio on the final netlist with
extracted parasitics.

Release 1.1 measured 3.938 mW in idle against 51.498 mW at full load
(7.6%). Its tree bought the insertion limit with clock power under load,
which the ratio hides, so release 1.2 holds both figures: full load at
most 36 mW, and idle at most 3.938 mW and 15% of full load. At about
34 mW of full load, 15% would allow 5.1 mW, so the absolute figure binds.

In idle only the free branch, the AXI tree and the closed gates' clock
pins switch. On release 1.1 the clock cells drew 2.495 mW of the 3.938 mW
in idle, 2.301 mW of it on the free branch, whose level-1 and level-2
buffers cost more than its four top wires. The idle budget therefore
holds the free branch to four top wires and sizes its stages like any
other, and the rest of idle stays as it was:

==========================  ==========  =========  ==========
part                        budget      release    42 fF
                            (mW)        1.1 (mW)   at GR (mW)
==========================  ==========  =========  ==========
free branch                 2.3         2.30       2.30
AXI tree and the rest       0.2         0.19
clock cells                 2.5         2.50
other cells                 1.4         1.44
cells in idle               3.9         3.938      3.831
==========================  ==========  =========  ==========

Change order
------------

The change order adds a global control bit. With the bit set, a fragment
beyond the window counts as one loss and is discarded, leaving the window
and E in place. Other customers keep the base revision, and both are
delivered. The base is built so that the change fits in at most 150 cells,
moves at most 2% of the instances and leaves the clock tree as it is:

* CONTROL reserves bits that read as zero. The new bit is bit 1, one flop on
  the register group's existing gated clock and one more scan chain
  position.
* In the tracker the new bit adds one term to ``keep_window``, and the
  statistics stage chooses one loss in place of the holes passed over. The
  keep select keeps 1.5 ns of setup slack and the loop 0.6 ns on the routed
  base, because one derated mux2 at the slow corner takes 0.62 to 0.83 ns.
* The region under the tracker loop and the register file is placed at no
  more than 60% local density, so the new cells legalize with few moves.

Note that with the bit set a bundle whose sender jumps more than 63 numbers
ahead is never moved again by its fragments, which stay beyond the window or
late. Software must restart such a bundle.

Model checking of the reorder tracker
-------------------------------------

The tracker's window rules are the protocol of this block, so they were
model-checked with Murphi (rumur) before the tracker RTL was final. There are
two models, run by ``make model`` outside CI. The rules model sends the
messages of two bundles one at a time: fragments of any number, sweep visits
in bundle order, and restarts. It checks the invariants of the window and
that every hole is timed out by the second visit after it appears. The
pipeline model runs the tracker slots edge by edge, as in the table above,
with the SRAM read and write timing, the three bypassed updates, the loop,
the statistics stage and the slot sources. It checks that every slot's
update and statistics equal those of the rules applied in entry order, and
that no sweep step or restart waits beyond a fixed bound.

======================  ===========================  ============  ============  ======
model                   sizes                        states        time          result
======================  ===========================  ============  ============  ======
``tracker_rules``       window 4, modulus 16,        374,978       35 s          pass
                        2 bundles
``tracker_pipeline``    window 2, modulus 8,         13,375,627    173 s         pass
                        2 bundles, 2 channels
======================  ===========================  ============  ============  ======

Times are from ``make model`` with 4 threads, with the C code compiled at
``-O2 -mcx16``, and vary by about 10% with the load on the machine. Both
models must reach all their cover points (9 and 16), so a case that the
model no longer produces fails the run.

The invariants of the rules model:

* E is never in the bitmap;
* the bitmap holds nothing outside the window;
* every number that E passes was counted exactly once, as received, lost or
  timed out;
* the mark, when valid, is a received number inside the window;
* an unsynchronized bundle holds no bitmap and no mark.

Decisions
~~~~~~~~~

Writing the models settled these points of the design:

* The loop register drives the write port, so the SRAMs take a slot's write
  three edges after its read. That needs the three bypassed updates above,
  with the newest matching one taking priority.
* The mark is kept as a ring position and cleared when E moves past it.
  That is found from E's advance, or from whether a number from E up to the
  mark is still missing. Its bitmap bit cannot tell, because a slide can set
  the fragment's bit at the mark's position.
* A slide clears the positions it passes before it sets the fragment's bit.
  For every slide the fragment's own position is among those passed.
* The sweep takes its new mark from the bitmap after its timeouts, so a mark
  that was the highest received number leaves no mark behind.
* Register accesses take free slots before sweep steps.
* A restart writes the idle row through the loop, in its slot, so a fragment
  of the bundle in the next slot sees it through the bypass.
* The interface's sentence on timeouts is read as applying to holes. A
  number that is missing at a visit but not yet a hole (nothing after it has
  been received) is not timed out at the next visit.

Findings
~~~~~~~~

Both models pass on the design above. To show that the checks catch the
faults that matter, each fault below was put into a copy of the model, and
each gave a counterexample. Each counterexample calls for the testbench
case in the last column, in the tracker run.

====================================  ===============================  ===================================
fault                                 counterexample                   testbench case
====================================  ===============================  ===================================
no loop feedback                      two fragments of one bundle on   consecutive fragments of one bundle,
                                      consecutive cycles               first after reset and then the next
no bypass of the row being written    fragment three slots after a     fragments of one bundle three cycles
                                      restart of its bundle, nothing   apart, nothing between
                                      between
older bypass source preferred         slots of one bundle at t, t+1    fragments of one bundle on cycles
                                      and t+3                          t, t+1 and t+3
fragment's bit set before the slide   slide of one past the window     fragment S = E + 64, then S again
clears passed positions                                                (duplicate) and S - 1 (reordered)
mark cleared by its bitmap bit        visit records a mark, then a     mark at M, then fragment M + 64; the
                                      slide lands on its position      next visits time out as the model
                                                                       says and 0x1D00 bit 25 reads 0
new mark taken before the timeouts    a visit whose mark is the        visit with holes below the highest
                                      highest received number          number, then two more visits
statistics from the new row           any reordered fragment           reordered classes and depths
sweep step before register access     sweep due in every free cycle    SWEEP_INTERVAL of 1 under traffic,
                                      holds back a restart             then a restart and a window read
====================================  ===============================  ===================================

The rules model also disproved the interface's sentence that a number
missing at one visit and still missing at the next is timed out. With E at
7, a visit, then fragment 8, then a visit, number 7 is still missing and is
not timed out until the third visit, because it became a hole only after the
first. This agrees with the stated bound of 64N to 128N cycles after the
hole appears, and calls for a testbench case in the tracker run.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sizes: a window of 4 or 2 instead of 64, a modulus of 16 or 8 instead of
  4096 and 2^24, 2 bundles instead of 64, and 2 back-to-back closes instead
  of 256. The short and long formats differ only in the modulus, and a
  bundle whose channels change format is not modelled.
* In the pipeline model, fragments arrive only at offsets 0 to 4 from the
  expected number, which gives every class, and an unsynchronized bundle's
  first fragment is always number 0.
* Descriptors that are not fragments. They leave the window alone and keep
  the slot busy like a fragment.
* Window reads over the register bus, which take the same path as a restart
  but write nothing back.
* The sweep interval counter. A sweep step may fall due at any edge at which
  none is waiting, which covers every interval.
* The register bus round trip, reduced to one restart in flight at a time.
* The tracker's second statistics stage, which only delays the update.
* The initialization pass, the statistics SRAMs, counter saturation and
  clear-on-read, and the change order's control bit.
* T0, T1 and T2 are one row, since all three take the same address at the
  same edges.
