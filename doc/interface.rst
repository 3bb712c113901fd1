Kimberlite-MLM interface specification
======================================

Kimberlite-MLM takes the byte stream of a channelized framer, finds the HDLC
frames on each of its 256 channels, and sends one verdict per closed frame to
the capture buffer manager. It also classifies every multilink PPP fragment
against its bundle's window and keeps per-bundle counters, which software
reads over AXI4-Lite. This document gives everything that can be seen at the
ports and in the registers. Internal structure is in the design specification.

All multi-bit fields are little-endian bit vectors, bit 0 is the least
significant. "Cycle" means a ``clk`` cycle unless ``aclk`` is named.

Ports
-----

======================  =====  =====  ==========  ============================================
port                    dir    width  clock       function
======================  =====  =====  ==========  ============================================
``clk``                 in     1                  core clock, 83.3 MHz (12.0 ns)
``rst_n``               in     1      (any)       core domain reset, active low
``aclk``                in     1                  AXI clock, ``clk`` divided by 2, same generator
``aresetn``             in     1      (any)       AXI domain reset, active low
``fr_valid``            in     1      ``clk``     a framer byte is present
``fr_chan``             in     8      ``clk``     its channel
``fr_data``             in     8      ``clk``     the byte
``vd_valid``            out    1      ``clk``     a verdict or release is offered
``vd_data``             out    64     ``clk``     the verdict word
``vd_ready``            in     1      ``clk``     the buffer manager takes the word
``s_axi_awvalid``       in     1      ``aclk``    AXI4-Lite write address channel
``s_axi_awready``       out    1      ``aclk``
``s_axi_awaddr``        in     14     ``aclk``    byte address
``s_axi_wvalid``        in     1      ``aclk``    write data channel
``s_axi_wready``        out    1      ``aclk``
``s_axi_wdata``         in     32     ``aclk``
``s_axi_wstrb``         in     4      ``aclk``    ignored, every write writes the whole word
``s_axi_bvalid``        out    1      ``aclk``    write response channel
``s_axi_bready``        in     1      ``aclk``
``s_axi_bresp``         out    2      ``aclk``    OKAY (0) or SLVERR (2)
``s_axi_arvalid``       in     1      ``aclk``    read address channel
``s_axi_arready``       out    1      ``aclk``
``s_axi_araddr``        in     14     ``aclk``
``s_axi_rvalid``        out    1      ``aclk``    read data channel
``s_axi_rready``        in     1      ``aclk``
``s_axi_rdata``         out    32     ``aclk``
``s_axi_rresp``         out    2      ``aclk``    OKAY (0) or SLVERR (2)
``irq``                 out    1      ``aclk``    interrupt, level, active high
``scan_en``             in     1                  scan shift enable, 0 in functional use
``test_mode``           in     1                  test mode, 0 in functional use
``scan_in``             in     8                  scan chain inputs
``scan_out``            out    8                  scan chain outputs, 0 until scan is inserted
======================  =====  =====  ==========  ============================================

Every output is driven from a register of its own clock. ``aclk`` rises on
every other rising edge of ``clk``, and the two are timed as one synchronous
system.

Resets
------

``rst_n`` resets the core domain: the framer path, the deframer, the parser,
the injector, the tracker, the statistics, the register file and the verdict
link. ``aresetn`` resets the AXI domain: the AXI4-Lite slave and ``irq``.
Each pin passes through a two-stage synchronizer in its own domain, for
assertion and for release. The registers behind it take their reset values
at the third rising edge of that clock after the pin falls, and leave reset
at the third rising edge after it rises.

========  ===================  ================================================
reset     minimum low time     effect
========  ===================  ================================================
rst_n     4 ``clk`` cycles     every core register returns to its reset value;
                               all configuration returns to its default
aresetn   4 ``aclk`` cycles    the AXI slave drops any transfer in progress and
                               ``irq`` goes low
========  ===================  ================================================

After ``rst_n`` is released the core runs an initialization pass of 256
cycles that writes the idle value into every SRAM row (contexts, windows,
counters). ``STATUS.init_done`` rises when it ends. Until then, and while
``rst_n`` is low:

* framer bytes are ignored, so a frame in progress at a core reset is lost
  without a verdict;
* a core reset empties the hold queue, and the fragments held then get no
  release;
* ``vd_valid`` is low;
* the AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low. A transfer that the slave had already accepted waits,
  and is performed once the pass has ended.

While ``aresetn`` is low all AXI ready and valid outputs and ``irq`` are low.
A register access that the core had already taken is still completed inside
the core (a write takes effect, a clear-on-read clears), but its response is
not given. The slave accepts no new transfer until the core has finished
that access, so an answer can never be paired with a later request. The
framer path and the verdict link keep running during an AXI reset.

Framer stream
-------------

A byte is taken at every rising edge of ``clk`` with ``fr_valid`` high. There
is no back-pressure. Bytes of different channels may come in any order,
including several bytes of one channel on consecutive cycles.

Each channel is deframed as an octet-synchronous HDLC link (RFC 1662):

* ``0x7E`` is a flag. ``0x7D`` escapes the next byte, which is then taken as
  its value XOR ``0x20``.
* An escape followed by a flag aborts the frame. The abort gets a verdict
  even when no data byte came since the previous flag.
* A frame is the destuffed bytes between two flags. Back-to-back flags and
  flags on an idle channel are dropped without any effect.
* The last 2 bytes (FCS-16) or 4 bytes (FCS-32) of a frame are its FCS,
  least significant byte first. The check is the standard one: CRC-16 with
  polynomial 0x1021, or CRC-32 with polynomial 0x04C11DB7, both reflected,
  preset to all ones, and good when the residue over the whole frame is
  0xF0B8 or 0xDEBB20E3.
* After a core reset and after a channel is enabled, the channel hunts: it
  ignores bytes until it sees a flag.

A channel is processed only while its table entry is enabled. Disabling a
channel drops its frame in progress without a verdict and sends it back to
hunting.

Frame content and the descriptor
--------------------------------

After destuffing, a frame is parsed as PPP in HDLC-like framing:

1. Address and control ``0xFF 0x03``. If the first byte is not ``0xFF`` the
   pair is taken as compressed (ACFC) and the first byte starts the protocol.
2. Protocol: one byte if its least significant bit is 1 (PFC), else two. The
   multilink protocol is 0x003D (or 0x3D alone).
3. For multilink, the MP header in the format of the channel's table entry:

   * short: ``B E 0 0 s11 s10 s9 s8``, then ``s7..s0`` (12-bit sequence);
   * long: ``B E 0 0 0 0 0 0``, then three bytes of sequence, most
     significant first (24-bit sequence).

The length of a frame is its number of destuffed bytes without the FCS. The
control byte and the reserved bits of the MP header are not checked. A
protocol field that is cut short by the FCS makes the frame not MP, and an
MP header that is cut short makes it a format error.

Each closed frame gets one status:

====  =================  ==========================================================
code  status             condition, first that applies
====  =================  ==========================================================
3     abort              ended by an escape and a flag
2     FCS error          the FCS check fails
4     format error       shorter than FCS plus 1 byte, longer than 2,047 bytes, or
                         multilink with a header shorter than its format needs
5     unmapped           the channel's entry has ``mapped`` clear
1     not MP             any protocol other than 0x003D
0     fragment           a multilink fragment
====  =================  ==========================================================

The entry of a channel is read with each of its bytes. Software should
change an enabled channel's entry only between frames. A frame during which
the entry changes still gets exactly one verdict, but its status and fields
are those that the mixed settings give, and are not further specified.

Verdict link
------------

``vd_data`` is valid while ``vd_valid`` is high, and a word is transferred at
each rising edge with ``vd_valid`` and ``vd_ready`` both high. While
``vd_valid`` is high and ``vd_ready`` low, ``vd_data`` holds.

======  ===========  ============================================================
bits    field        meaning
======  ===========  ============================================================
63      release      0: verdict for a closed frame. 1: release of a held fragment
62:60   action       0 pass, 1 drop, 2 duplicate, 3 hold, 4 discard
59:57   status       the frame's status (table above)
56      rule_hit     a rule decided the action
55:51   rule         that rule's index
50:42   slot         hold-queue slot (hold verdicts and releases), else 0
41:34   channel      channel of the frame
33:28   bundle       bundle of the channel, 0 if unmapped
27      short        short sequence format
26      B            begin flag of the MP header
25      E            end flag of the MP header
24      (spare)      0
23:0    sequence     sequence number, the short format's in bits 11:0
======  ===========  ============================================================

For frames that are not fragments, fields that the frame does not have
(rule, slot, B, E, sequence, and bundle for unmapped channels) are 0. The
short bit is the channel entry's format bit for every frame. The
action is discard for abort, FCS error and format error, and pass for not MP
and unmapped frames.

Every frame that the deframer closes gets exactly one verdict, in the order
in which the frames closed. The uncontended latency, from the rising edge
that samples the closing flag to the first rising edge at which ``vd_valid``
is high with that verdict, is 6 cycles, so the buffer manager can take the
verdict at the 7th edge.

A held fragment later gets one release word: ``release`` = 1, action pass,
status 0, ``rule_hit`` and rule 0, and the slot, channel, bundle, format,
flags and sequence of its verdict. Releases use the link only in cycles in
which no verdict is waiting, and come in the order of the holds. A release
follows even when its hold verdict was lost to a full verdict queue.

Flow control. Verdicts wait in a queue of 16 entries behind the output
register. The buffer manager must keep ``vd_ready`` low for at most 16
cycles in total since the last cycle in which ``vd_valid`` was low. Within
that bound no verdict is lost. Beyond it, a verdict that finds the queue full
is dropped, ``VERDICT_OVERFLOW`` counts it, and ``IRQ_STATUS.verdict_overflow``
is set.

Injector rules
--------------

The injector holds ``RULES`` rule entries (``CONFIG.rules`` gives the number,
12 in this build). Only fragments are matched. Rule *r* matches a fragment
when it is enabled and each enabled match field holds:

* bundle: the fragment's bundle equals ``bundle``;
* channel: the fragment's channel equals ``channel``;
* sequence range: ``seq_low`` <= sequence <= ``seq_high`` (24-bit unsigned).

A matching rule fires when, in addition:

* every-Nth: with ``nth`` = N > 1, its match counter reaches N. The counter
  counts every match of the rule and restarts at 1 after N. With N of 0 or 1
  every match passes.
* random: with ``random`` set, its draw for this fragment is below ``rate``
  (a probability of rate/65536). With ``random`` clear every match passes.

The lowest-numbered firing rule decides: drop, duplicate, or delay. A delay
gives a hold verdict with the next hold-queue slot. Hold time is counted in
ticks of 64 cycles by a 15-bit tick counter. Tick 0 starts when the
initialization pass ends, at the 258th rising edge of ``clk`` after
``rst_n`` rises, and tick T starts 64T edges later. A fragment held in
tick T becomes due in tick T + ``delay`` (modulo 2^15), and its release is sent in the first cycle from
then on in which it is at the head of the queue and the link is free. The
hold's tick is the tick of the cycle after the verdict is decided. An entry
stays due from its due tick until it is released, however long it waits
behind others: it is due while (tick - due tick) modulo 2^15 is below 2^14,
and every hold ahead of it falls due within 2^13 ticks of its own due tick,
after which the traffic that this specification allows leaves the link free
for the queue's releases within a few hundred ticks. The link is
free when no verdict is being decided, the verdict queue is empty and the
output register is empty or being taken. A release is on ``vd_valid`` from
the edge after the first cycle in which its entry is due, at the head, and
the link is free. The earliest release comes 4 cycles after its hold
verdict. With no firing rule the fragment passes. A rule's match counter counts its
matches and its action counter the fragments whose action it decided (a
delay passed for a full hold queue included). With ``CONTROL.inject`` clear
every fragment passes with ``rule_hit`` 0, and the rules still count matches,
advance their every-Nth counts and draw from the LFSR, but count no
actions.

Random draws. A 521-bit Fibonacci LFSR with the primitive trinomial
x^521 + x^32 + 1 advances by 16 x ``RULES`` steps for every fragment that
reaches the rules, whether or not any rule matches. Rule *r* draws the 16
bits that entered at positions 16r to 16r+15 of that advance, so no draw
reuses a bit of another rule or another fragment. The recurrence, the seed
and the bit order are given under LFSR below.

Hold queue. The queue has 512 slots, used in order. A fragment is released
once its time has come and every fragment held before it has been released.
One queue serves every rule, channel and bundle, so a short delay held behind
a long one waits for it. For example, a tick is 768 ns at 83.3 MHz, and a
fragment delayed by 1,302 ticks (1.0 ms) and held just after one delayed by
6,510 ticks (5.0 ms) is released right after that one, about 5.0 ms after its
own hold. A delay that finds the queue full is not held: the fragment passes,
the verdict has action pass with rule_hit set, no release follows, and
``HOLD_OVERFLOW`` counts it. With 512 fragments held, the 513th delay is the
first to pass this way. A delay decided while 512 fragments are held passes,
even if a release leaves in the same cycle.

Reorder tracker
---------------

Each bundle has a window of 64 sequence numbers starting at its expected
number E. The arithmetic is modulo 4096 in the short format and 2^24 in the
long one. A fragment of sequence S has offset d = S - E.

========================  ===================================================================
case                      result
========================  ===================================================================
bundle not synchronized   E = S + 1, window empty, bundle synchronized; class in-order,
                          no loss
d = 0                     class in-order, or reordered if a later number is already in the
                          window; E moves past S and past every received number that
                          follows it without a gap
1 <= d <= 63, new         marked received; class reordered if a later number is already in
                          the window, else in-order
1 <= d <= 63, received    class duplicate, window unchanged
64 <= d < half range      beyond the window: the window slides so that S is its last
                          number, every number passed over that was not received counts
                          as one loss, then E moves past received numbers as above; class
                          in-order
d >= half range           class late, window unchanged
========================  ===================================================================

The window keeps no record of the numbers below E, so a number that E has
passed is late however close to E it lies. A repeat of a fragment that was
received in order is therefore counted late, not duplicate. For example,
with E = 1000, fragment 1000 moves E to 1001, and the same fragment again is
late (d = -1), as is a repeat of 991 once E has reached 1001 (d = -10). Only a
repeat of a number inside the window is a duplicate.

The half range is 2,048 in the short format and 2^23 in the long one. The
reorder depth of a reordered fragment is the highest received offset in the
window minus d, and each bundle keeps its maximum.

The sweep. Every ``SWEEP_INTERVAL`` cycles the sweep visits the next bundle
in order 0, 1, ... 63, 0, ... in a tracker cycle with no closed frame. At each
visit it records the highest received number in the window (the mark). At
the next visit, if the mark is still in the window, every number below it
that has not been received is timed out: each counts as one timeout, and E
moves past the mark and past every received number that follows it without
a gap. The new mark is taken after these timeouts. A fragment that moves E
past the mark clears it.

A hole is a number not yet received while a later one has been. A hole that
is still missing at the second visit to its bundle after it became a hole is
timed out there, so 64N to 128N cycles after it became a hole, with N the interval.
For example, with E = 7 and a visit, then fragment 8, then a visit, number 7
became a hole after the first visit and is timed out at the third. A visit
waits for a free tracker slot, and register accesses take free slots before
it. The longest wait is 258 cycles, which moves both bounds by that much.
These bounds hold for N of 259 or more. A visit that falls due while the
previous one still waits is dropped, which can only happen for N below 259.
A dropped visit does not move the sweep on to the next bundle. Under traffic
with such an N, dropped visits can therefore delay a timeout beyond
128N + 258 cycles.

N must be chosen above 4L for fragments of L bytes on member channels that
get one byte every 256 cycles, so that ordinary reordering between links
never times out. The default of 4,096 covers fragments of up to 1,024 bytes.

A bundle restart (``BUNDLE_COMMAND``) takes effect in its own tracker slot,
in pipeline order with the fragments and visits around it. It makes the
bundle unsynchronized and clears its window, its mark and its expected number
(which then reads 0).
Its counters and maximum reorder depth are unchanged. The sweep takes the
sequence format of the bundle's most recent fragment. A window slide that
passes over received numbers only, and a visit that times nothing out,
change no counter.

Statistics
----------

Each bundle has twelve 32-bit counters and its maximum reorder depth. All
are cleared by the initialization pass and by being read, and saturate at
0xFFFFFFFF.

==========  ================================================================
counter     counts
==========  ================================================================
FRAGMENTS   fragments of each class (in-order, reordered, duplicate, late)
BYTES       the lengths of those fragments, by class
LOSSES      numbers passed over by a window slide
TIMEOUTS    numbers timed out by the sweep
FCS         frames with an FCS error or an abort on a mapped channel
FORMAT      frames with a format error or not MP, on a mapped channel
==========  ================================================================

The tracker and the statistics see every fragment, whatever verdict the
injector gives it.

Ordering. A counter read and an update to the same counter are ordered by
the pipeline: an update of a fragment whose closing flag was sampled at
least 16 cycles before the read request reaches the core is in the value
read. Every update is counted exactly once, either in the value read or in
the counter after the clear. A sweep visit and a fragment of the same bundle
never share a tracker cycle. The visit sees the window after every fragment
that entered the tracker before it, and fragments after it see the visit's
result.

Register map
------------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
ignored. Reads of addresses that are
not listed, and writes to read-only or unlisted addresses, get SLVERR, and a
write with SLVERR changes nothing. Reserved bits read as 0 and are ignored on
write. Access types: RW read and write, RO read only, RC read only and cleared
by the read, W1C write one to clear, WO write only (reads as 0).

Global registers
~~~~~~~~~~~~~~~~

=======  ==================  ====  ===========  ==============================================
offset   name                type  reset        fields
=======  ==================  ====  ===========  ==============================================
0x0000   ID                  RO    0x4B4D4C01   identification
0x0004   CONFIG              RO    (build)      [4:0] rules, [15:8] bundles - 1 (63),
                                                [23:16] channels - 1 (255)
0x0008   CONTROL             RW    0            [0] inject: rules act. [31:1] reserved
0x000C   STATUS              RO                 [0] init_done, [10:1] hold-queue occupancy
                                                (0 to 512), [15:11] verdict-queue occupancy
0x0010   IRQ_STATUS          W1C   0            [0] verdict_overflow, [1] hold_overflow
0x0014   IRQ_ENABLE          RW    0            same bits; ``irq`` = OR of enabled status bits
0x0018   VERDICT_OVERFLOW    RC    0            verdicts dropped for a full queue,
                                                saturating
0x001C   HOLD_OVERFLOW       RC    0            delays passed for a full hold queue,
                                                saturating
0x0020   SWEEP_INTERVAL      RW    4096         [15:0] cycles between sweep visits. A new
                                                value takes effect when the interval in
                                                progress ends. 0 stops the sweep at once,
                                                though a visit already waiting for its slot
                                                is still made, and a non-zero write while it
                                                is stopped makes a visit due at once.
0x0024   LFSR_SEED           RW    0x00000001   writing reloads the LFSR (see below)
0x0028   BUNDLE_COMMAND      WO                 [5:0] bundle, [8] restart
=======  ==================  ====  ===========  ==============================================

Channel table, 256 entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ===============================================
offset         type  reset  fields
=============  ====  =====  ===============================================
0x0400 + 4c    RW    0      [5:0] bundle, [8] enable, [9] mapped,
                            [10] fcs32 (0: FCS-16), [11] short format
=============  ====  =====  ===============================================

Rules, ``RULES`` entries of 32 bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule *r* is at 0x0800 + 0x20 r. Offsets of rules at or beyond ``RULES`` are
unlisted.

=======  ============  ====  =====  ===================================================
offset   name          type  reset  fields
=======  ============  ====  =====  ===================================================
0x00     RULE_CONTROL  RW    0      [0] enable, [2:1] action (0 drop, 1 duplicate,
                                    2 delay, 3 as drop), [3] match bundle,
                                    [4] match channel, [5] match sequence range,
                                    [6] random, [13:8] bundle, [23:16] channel
0x04     SEQ_LOW       RW    0      [23:0]
0x08     SEQ_HIGH      RW    0      [23:0]
0x0C     NTH           RW    0      [15:0]
0x10     RATE          RW    0      [15:0]
0x14     DELAY         RW    0      [12:0] in units of 64 cycles
0x18     MATCHES       RC    0      matches, saturating
0x1C     ACTIONS       RC    0      actions decided, saturating
=======  ============  ====  =====  ===================================================

Writing RULE_CONTROL, NTH or the match fields restarts the rule's every-Nth
count. A write to a rule takes effect for fragments whose descriptor reaches the
injector after the cycle in which the write request reaches the rule. A fragment that reaches the
rules in the same cycle is matched with the old setting; it is never matched
with a mix of old and new fields of one register.

Statistics
~~~~~~~~~~

==================  ====  ================================================
offset              type  content, bundle b
==================  ====  ================================================
0x1000 + 16b + 4k   RC    FRAGMENTS of class k (0 in-order, 1 reordered,
                          2 duplicate, 3 late)
0x1400 + 16b + 4k   RC    BYTES of class k
0x1800 + 16b + 4k   RC    k = 0 LOSSES, 1 TIMEOUTS, 2 FCS, 3 FORMAT
0x1C00 + 4b         RC    [5:0] maximum reorder depth
0x1D00 + 4b         RO    [23:0] expected sequence (bits 23:12 read 0 in the
                          short format), [24] synchronized, [25] mark valid
==================  ====  ================================================

LFSR
~~~~

The LFSR generates the sequence x[t] = x[t-489] XOR x[t-521], whose
characteristic polynomial is the primitive trinomial x^521 + x^32 + 1. Its
state s[520:0] holds the 521 most recent bits, s[0] the newest, so that
s[i] = x[t-1-i] before an advance. An advance of K = 16 x ``RULES`` steps
(K at most 489) produces the K bits x[t] to x[t+K-1] in one cycle, each from
the old state: x[t+j] = s[488-j] XOR s[520-j]. Afterwards s[i] = x[t+K-1-i].
Rule r's draw is the 16-bit value whose bit j is x[t+16r+j]. Writing
LFSR_SEED with value V sets s[i] = V[i mod 32] XOR C[i] for every i, where
C[i] is bit 31 of (i + 1) x 0x9E3779B9 modulo 2^32. A seed of 0 is taken as
1 (the register still reads 0). A core reset loads the LFSR as a write of 1
to LFSR_SEED does. The LFSR advances only for fragments that reach the
rules.

An overflow counted in the same cycle as a read of its counter stays in the
counter, and an overflow in the same cycle as a write-one-to-clear of its
IRQ_STATUS bit leaves the bit set.

AXI4-Lite behaviour
-------------------

The slave handles one access at a time. It accepts a write address and its
data in either order or together, and a read address, whenever it is idle
and the core has finished its initialization pass. When a write and a read
are both presented while it is idle, the write goes first. A write counts as
presented once its address or its data is. The response comes
after the core has performed the access. A read of a counter waits for a
cycle in which that counter's SRAM is free of updates, which within the
framer stream's limits comes within 256 cycles.

Interrupt
---------

``irq`` is registered on ``aclk`` and is high while any bit of IRQ_STATUS
is set whose bit in IRQ_ENABLE is set. Setting or clearing a status bit, or
writing IRQ_ENABLE, reaches ``irq`` within 3 ``aclk`` cycles.
