Kimberlite-MLM change order: discard beyond the window
======================================================

The change-order revision adds one global control bit, ``CONTROL.discard_beyond``.
With the bit set, a fragment that lies beyond its bundle's reorder window
counts as one loss and is discarded, and the window and the expected sequence
number stay where they were. With the bit clear, the revision behaves at every
port exactly as the base revision, cycle for cycle. Both revisions are
delivered. The base RTL, testbench and scripts stay frozen, so that make
still rebuilds the base database, and the change lives in ``eco/`` as patches
that make applies to a copy.

The register bit
----------------

========  ===  ==============  =====  ==================================================
register  bit  name            reset  function
========  ===  ==============  =====  ==================================================
CONTROL   1    discard_beyond  0      set: a fragment beyond the window is discarded
(0x0008)
========  ===  ==============  =====  ==================================================

The bit is read and written with the rest of CONTROL. ``rst_n`` clears it, and
an AXI reset alone leaves it as it was. Bits 31:2 stay reserved.

What "discarded" means
----------------------

The rule is given in the interface specification (Reorder tracker and
Statistics). A fragment of a synchronized bundle with an offset from 64 up to
the half range leaves E, the receive bitmap and the mark as they were. LOSSES
counts one, and the fragment is counted in neither FRAGMENTS nor BYTES, so
with the bit set the sum of the class counters and LOSSES is the number of
fragments seen. Late fragments, duplicates, the first fragment of an
unsynchronized bundle, the sweep and restarts are not affected.

The verdict link is left as it is, and a discarded fragment gets the
injector's verdict like any other. The tracker's classes have never reached
the verdict (late and duplicate fragments pass too), and the injector decides
the verdict in the same cycle in which the tracker's loop classifies the
fragment. A discard verdict would need the loop's result at the verdict
register within that cycle, which is a new path from the critical loop across
the floorplan to the east edge and a new port between the units.

For example, with E = 1000 and the bit set:

========  ======  ==============================================
fragment  offset  result
========  ======  ==============================================
1070      70      discarded, LOSSES + 1, E stays 1000
1064      64      discarded, LOSSES + 1
1000      0       in-order, E = 1001
1064      63      received, in-order (the window has moved by one)
999       -2      late
========  ======  ==============================================

Note that a window that does not slide cannot follow a sender that really
jumps ahead by more than 63 numbers. Every later fragment of that bundle is
then discarded until software restarts the bundle with ``BUNDLE_COMMAND``.

Implementation
--------------

The register file holds the bit in a flop beside ``inject_enable``, written
by the same always block on ``control_clk``, so it joins the clock leaf of
``u_control_gate`` and needs no gate of its own. This is the only new flop.

In the tracker loop (``kml_tracker_loop``) the bit adds one term to the keep
select, which already keeps the window for late and duplicate fragments::

  assign keep_window = late | duplicate | (discard_beyond & ~in_window);

The term needs only ``in_window``, which the duplicate term waits for
already, so the loop gets no extra level. In the layout the term goes into
each slice's copy of ``inspect`` instead, since synthesis merged
``keep_window`` into the candidate logic of seven of the twelve slices, and
each slice reads its ``inspect`` only in the keep select (runs record Change
order layout).

The count is decided in the loop's cycle too. A fragment that the loop kept
for the bit (``loop_discard``) enters the classify stage as a slot of kind
``SLOT_DISCARD`` (6). A fragment slot is kind 0, so we only set the two upper
bits of the existing ``classify_kind`` register, and its lowest bit and every
register name stay as they were. The classify stage counts a discard slot like
an error slot, as one event of count 1, and the event kind of a non-error
slot is already LOSS. Because the bit is read once per fragment, a write to
CONTROL can never split a fragment's window update from its count.

Cell and timing estimates
-------------------------

Both netlists were synthesized with the project's own settings (the ORFS
synthesis step with ``flow/config.mk``, hierarchical, ABC speed script at
6,500 ps). Counts per unit:

=======================  ======  ======  =====
unit                     base    ECO     delta
=======================  ======  ======  =====
kml_regfile              944     894     -50
kml_tracker              3,553   3,641   +88
kml_tracker_loop         4,708   4,765   +57
kml_statistics           2,428   2,402   -26
kml_channel_table        13,591  13,530  -61
all other units          21,644  21,644  0
total                    46,868  46,876  +8
=======================  ======  ======  =====

The base synthesized twice gives identical counts, but any edit shifts the
internal names of every module that Yosys reads after it, and ABC then maps
unchanged logic differently, as the channel table and the statistics show.
These deltas are therefore mostly noise, of up to 5% of a unit. The logic that the
change really adds was estimated by mapping only the changed functions,
before and after, on the nets that the base netlist already has. They take 7
cells in the base and 14 with the change, so a hand ECO on the base netlist
adds about 7 gates, the flop and its reset gate, about 10 cells against the
limit of 150. An ECO that copied whole register cones from the new netlist
would replace the 4,700 cells of the loop and must not be used.

Timing was compared with OpenSTA at the slow corner on the two synthesized
netlists, with ideal clocks and no wires, so the figures are estimates:

==========================================  =========  =========
worst setup slack (ns)                      base       ECO
==========================================  =========  =========
window update registers (the loop)          2.594      3.323
paths through ``keep_window``               2.594      3.546
``classify_kind`` (now fed from the loop)   10.738     4.313
count stage registers                       3.894      3.203
==========================================  =========  =========

The loop's gain is ABC's different mapping, not the change. The margins that
the design specification keeps on the routed base (1.5 ns on the keep select,
0.6 ns on the loop) are checked only by the ECO layout's own sign-off.

Build and sign-off
------------------

``eco/eco.mk`` gives three targets:

================  ==========================================================
target            what it does
================  ==========================================================
eco-sources       copies ``rtl/``, ``tb/``, ``models/``, ``doc/`` and
                  ``design.json`` to ``build/eco/src`` and applies
                  ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/doc.patch``
                  without fuzz, so a hunk that does not apply exactly fails;
                  then writes ``build/eco/src/kimberlite_eco.json``
eco-bench         builds and runs the patched bench inside the copy with the
                  frozen ``tb/bench.mk`` (ten runs)
eco-synth         synthesizes the patched RTL as flow variant ``eco`` into
                  ``build/eco/flow/results/sky130hd/kimberlite/eco/1_2_yosys.v``
================  ==========================================================

Sign-off reads a design's files from the project root, so
``eco/eco_design.py`` writes ``kimberlite_eco.json`` from the patched
``design.json`` with every source, bench, specification and model path moved
under ``build/eco/src``. The copy's own ``design.json`` keeps its paths for
the bench.

``signoff/kimberlite_eco.toml`` includes the same limits file and has the same
modes, macros, ports, crossings and allowances as the base configuration. Its
netlist is the one from ``eco-synth``, its layout the ``eco`` variant of the
flow, and its ``[frozen]`` table compares that layout with the layout of
record:

===========  ==============================================================
kept         reason
===========  ==============================================================
ports        the ECO changes no port
pins         pin shapes are fixed for chip integration
pin_order    pin edges and order are fixed for chip integration
outline      die and core are fixed for chip integration
clock_tree   the change order freezes the clock tree; the new flop
             (``u_regfile.discard_beyond*``) is the one listed exception, as
             a new sink of the leaf that already clocks CONTROL
===========  ==============================================================

Placement and logic are not frozen, since new cells go in and neighbours move
to make room. Two goals hold the change order's bounds instead:
``cells_added`` at most 150, and ``cells_moved`` at most 2% of the placed
cells.

Verification
------------

The patched bench adds the run ``+test=discard`` and gives the reference
model the bit. The run covers:

* the reset value and read-back over AXI, with ``aresetn`` keeping the bit
  and ``rst_n`` clearing it
* slides with the bit clear, and again after it has been cleared
* discards in both sequence formats, across the short format's wrap and at
  the half range, and the example above
* the first fragment after reset and after a restart
* a discard and its neighbours 1 to 5 cycles apart, through the loop's bypass
* back-to-back closes that are all discarded while a rule drops them
* random fragments around E at many ring positions
* a timeout that brings a discarded number back into the window

It discards 183 fragments, and fails if fewer than 100 are discarded.

=====================================================  =====================
run                                                    result
=====================================================  =====================
``make eco-bench``, ten runs on the patched RTL        all BENCH PASS
``signoff run ... --only lock,design,bench``           lock, design and bench
                                                       PASS (SIGNOFF PARTIAL)
patched bench on the base RTL                          discard and registers
                                                       fail, as they should
eight hand mutants of the patch                        each caught by
                                                       discard or registers
SAT proof of the patched loop with the bit tied to 0   equal to the base loop
=====================================================  =====================

On release 1.1's layout of record (the trimmed repair layout of commit
6377b89, whose hold queue has the lapse that commit 26baf63 mends; the
current RTL has no signed-off layout yet) the layout
ECO (``eco/eco.tcl``) adds 36 cells, 32 for the change and 4 buffers for
slew, and moves none of the base's. Its sign-off run ends ``SIGNOFF PASS
kimberlite_eco: 30 passed``, with setup at +0.243 ns (slow corner, the
tracker's count-gate enable) and hold at +0.056 ns. It proves every
register of the layout against the patched RTL's netlist and passes the
frozen comparison, the bench on the layout netlist, routing, antennas, LVS
and DRC. The own scan-shift check passes through the new chain position
(13,425 flops). The runs are in the runs record Release runs, section
Fourth release run.
