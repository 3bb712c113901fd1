Clock tree
==========

Both trees were first built on a copy of the placed database of commit
801c2de and then on the committed RTL with the tracker loop restructured.
Figures are from ``scripts/clock_tree.tcl`` (one corner per session,
placement parasitics, the mode's SDC with its derates).

Structure
---------

The core clock reaches 13,362 sinks through 959 clock gates, which all sit
one level below the root: 768 in the channel table (2 to 12 registers each),
64 depth gates in the statistics, one per rule configuration and one per
register group elsewhere. Only 247 core registers, the reset synchronizers
and the 20 SRAM clock pins hang on ``clk`` itself. The AXI clock has three
gates and 94 registers next to the ``aclk`` pin on the south edge.

The stock tree builder treats the gates as macros with an insertion delay of
their own, builds one tree for them and the SRAMs and another for the free
registers, and then balances the two with 272 delay buffers. Its root buffer
stood at the centre of the die, 1.3 mm from the ``clk`` pin, so the port's
driver charged the whole wire (1.09 ns) before the first buffer (0.80 ns).
The gated branches got two buffer levels even for ten registers, behind a
drive-1 gate that was often far from them.

The flow now builds the tree in three parts:

* ``flow/clock_branches.tcl`` (before the tree builder) gives every gate the
  same branch: one ``clkbuf_16`` beside the gate and one leaf ``clkbuf_16``
  for each group of at most 24 sinks within 120 um, found by halving the
  sinks along the longer side. The gates themselves are not moved, resized
  or cloned.
* The tree builder makes only the two trunks (``-clk_nets {clk aclk}``,
  ``-no_insertion_delay``), from the root to the gates and to the free
  sinks, with small leaf clusters (10 sinks, 60 um).
* ``flow/cts_post.tcl`` moves each trunk's root buffer next to its pin,
  gives the free registers and SRAM clock pins a branch of the same depth
  with a ``clkbuf_1`` standing in for the gate (and one more buffer where the
  trunk hung them above its leaves), and delays the AXI trunk with
  ``clkbuf_4`` stages at the ``aclk`` pin until the mean arrivals of the two
  clocks match at the slow corner.

The hook then reads the flow SDC again with ``::clock_tree_built`` set and
repairs setup, then hold with a margin of 0.1 ns, at both corners.

Estimated clock parasitics
--------------------------

``estimate_parasitics -placement`` gives clock nets the clock layer's RC
(met3) only while the clocks are ideal. With propagated clocks it used the
signal layer's, and every trunk stage read 0.6 ns instead of 0.22 ns at the
slow corner::

  propagated at the estimate:  mean_clock_arrival core_clk slow 4.327, axi_clk 4.347
  ideal at the estimate:       mean_clock_arrival core_clk slow 2.482, axi_clk 3.875

The first AXI balance therefore added 13 buffers where 6 were needed, and the
hold repair worked against the wrong skew (-0.55 ns of hold was left at the
fast corner once the estimate was redone). Every estimate after the tree now
runs with the clocks ideal and propagates them afterwards
(``flow/clock_parasitics.tcl``, also in ``scripts/placed_timing.tcl``).

Results
-------

Func mode, core clock, before timing repair on the development copy and
after the stage on the committed RTL:

=================================  ==========  ==========  =========
figure (slow corner)               stock       own tree    committed
=================================  ==========  ==========  =========
insertion, latest (ns)             3.855       2.953       2.997
insertion, mean (ns)               --          2.605       2.612
skew (ns)                          1.432       0.698       0.744
core mean against AXI mean (ns)    1.728       1.463       0.005
port registers, worst offset (ns)  0.357       -0.238      -0.230
clock buffers and inverters        --          2,993       2,576
=================================  ==========  ==========  =========

The committed run at both corners (both modes give the same tree figures):

=========  ======  =========  ======  ====  ==========  =============  ===========
clock      corner  insertion  mean    skew  mean apart  port regs      clock slew
=========  ======  =========  ======  ====  ==========  =============  ===========
core_clk   slow    2.997      2.612   0.744 0.005       -0.230 (128)   0.101
core_clk   fast    1.154      0.994   0.305 0.045       -0.087 (128)   0.052
axi_clk    slow    2.669      2.607   0.112 0.005       0.062 (58)     0.080
axi_clk    fast    0.978      0.949   0.051 0.045       0.029 (58)     0.040
=========  ======  =========  ======  ====  ==========  =============  ===========

The core clock's skew at the slow corner misses the 0.6 ns limit by 0.144
ns. The latest sinks are the LFSR state (522 registers behind one gate,
whose branch buffer drives 22 leaves across the injector) and the tracker's
count and classify groups, the earliest are small branches near the trunk's
root. A second branch level for groups of more than about 200 sinks, or a
delay stage in front of the earliest leaves, should close it. Everything
else meets its limit, the SRAM clock pins included (they lie within the
register spread).

Timing of the committed RTL at the end of the stage, with the sign-off
modes' SDCs and placement parasitics (``make placed-timing STAGE=4_cts``):

=====  ======  =========  ========  ========
mode   corner  WNS (ns)   TNS (ns)  hold WNS
=====  ======  =========  ========  ========
func   slow    0.003      0         0.424
func   fast    4.074      0         0.100
shift  slow    15.635     0         0.215
shift  fast    17.506     0         0.031
=====  ======  =========  ========  ========

The repair after the tree found 41 setup endpoints (the tracker loop, -0.72
ns at placement, now +0.003 ns) and 229 hold endpoints, and resized 211
cells. The stage took 3 minutes 49 seconds.

Flow constraints
----------------

The flow SDC leaves ``scan_en`` and ``test_mode`` free so that both the
functional and the scan data paths get repaired. Paths that start at these
two ports are never timed at sign-off, where each mode holds them constant,
but they made 2,363 setup endpoints at the clock gates' test pins and the
scan enables (-4.0 ns at the gate ``SCE`` pins), and the repair after the
tree spent its time there. They are false paths in the flow SDC now. That
change came after this run's synthesis and placement, which still used the
old file. From the tree on, every stage reads the new one.
