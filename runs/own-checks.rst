Own sign-off checks
===================

Four checks cover what the signoff command does not measure. Each is a make
target of ``signoff/own.mk``, prints a ``FAIL`` line and exits non-zero where
its target is missed or where it cannot run, and ``make own-checks`` runs all
four and lists the failed ones.

==============  =====================================  ==========================================
target          reads                                  judges
==============  =====================================  ==========================================
fourstate       the RTL of design.json, Icarus         no control output unknown after both
                                                       resets at their minimum length
scan-shift      ``6_final.odb`` (``SCAN_ODB`` can      a pattern through each of the eight chains
                name a placed one)                     arrives intact after the chain's length
clock-tree      ``6_final.odb`` with sign-off's SPEF   insertion, skew, the two trees' means,
                of each corner, which must be newer    port registers and the slew at every
                                                       clock-tree pin, for each clock, mode and
                                                       corner
idle-power      ``6_final.odb`` and sign-off's         standard-cell power of the bench's idle
                typical SPEF                           run at most 15% of its workload run
==============  =====================================  ==========================================

``make signoff`` builds the layout, then runs ``layout-image``,
``signoff-run`` and ``own-checks`` in that order. Each of the three runs even
when one before it fails, and the target fails if any of them does.

First runs, before the layout
-----------------------------

No clock tree and no final database existed yet, so only the first two ran
on their real inputs. The table below says what each was run on.

==============  ====================================================  =========================================
check           run on                                                result
==============  ====================================================  =========================================
fourstate       the RTL as committed                                  cannot build: Icarus rejects
                                                                      ``rtl/kml_tracker_loop.sv`` lines 259, 261
fourstate       the same RTL with those two lines rewritten in a       pass, 2,068 cycles, 20,644 samples
                scratch copy (not in the repository)
scan-shift      ``3_place.odb`` with the restructured tracker loop    pass, chains of 1,906 (six), 1,904 and 92
scan-shift      the placement before it                               pass, chains of 1,892 (six), 1,886 and 94
clock-tree      both placements                                       fail, as it must: no clock buffers
clock-tree      a scratch tree built with stock settings on a copy     runs, 2,497 buffers, figures below
                of that placement (not a flow result)
idle-power      the netlist of the newest placement, estimated        fail, idle at 62.3% of full load
                parasitics
idle-power      the netlist of the placement before it                fail, idle at 53.0% of full load
==============  ====================================================  =========================================

Four-state simulation
---------------------

The test top (``scripts/fourstate/kml_fourstate_tb.sv``) drives every input
from time 0, holds ``rst_n`` low for four ``clk`` edges and ``aresetn`` for
four ``aclk`` edges, then sends framer bytes and AXI accesses (both
responses on both channels) and pulses each reset alone and both together at
the same length. A domain is judged from the third edge after its pin first
falls, where the interface specification puts the reset values. Icarus
prints a ``sorry`` about constant selects in ``always_comb`` for
``kml_crc``, ``kml_parser``, ``kml_deframer`` and ``kml_rule``. That only
widens the sensitivity list and does not change the result.

The committed RTL does not build. ``result.run[i] = ...`` in the function
``zero_search`` of ``rtl/kml_tracker_loop.sv`` (lines 259 and 261), a
variable bit of a struct member written in a loop, stops Icarus 13 with an
internal assertion (``elab_lval.cc:1406``). With a local vector written in
the loop and copied to ``result.run`` afterwards, in a scratch copy, the
check passes::

  fourstate: at 12.0 ns vd_valid is x and s_axi_bvalid x
  fourstate: 2068 clk cycles, 20644 samples of control outputs, 34 verdicts taken
  FOURSTATE PASS

Seen to fail: with the reset of ``s_axi_bresp`` deleted from a copy of
``kml_axi_slave.sv`` (``FOURSTATE_FILES`` naming the copy) the check stops
with ``FAIL fourstate: s_axi_bresp is xx at 60.0 ns (clk cycle 5)`` and
``FOURSTATE FAIL: 312 failures``.

Scan shift
----------

``scripts/scan_shift/scan_netlist.tcl`` writes the netlist of the database
without its tap, fill and decap cells, and traces each chain from
``scan_in[k]`` through buffers to ``scan_out[k]``. It fails on a broken
chain and on a scan flop that is on no chain. The test top then shifts a
pseudo-random stream into all eight chains at 25 MHz with ``test_mode`` and
``scan_en`` high, in Icarus with the kit's cell models and a unit delay on
each flop. Every flop starts unknown, so the first known bit at
``scan_out[k]`` shows the chain's simulated length, which must equal the
traced one, and every bit after it must match::

  scan_shift: 13432 scan flops, 13432 on the chains; plain: u_axi_reset/stage1_n ... u_core_reset/stage2_n
  scan_shift: chain 0: 1906 flops, 513 bits arrived intact after exactly 1906 shift edges
  scan_shift: chain 6: 1904 flops, 515 bits arrived intact after exactly 1904 shift edges
  scan_shift: chain 7: 92 flops, 2327 bits arrived intact after exactly 92 shift edges
  SCAN SHIFT PASS

The four plain flops are the reset synchronizers, which scan leaves out.
The run takes about 2.5 minutes.

Seen to fail: in a copy of the earlier placement the ``SCE`` pin of the 100th flop of
chain 3 was moved to ``fr_valid``, which the test holds low. The trace still
passes, and the simulation gives ``FAIL scan_shift: chain 3 of 1892 flops:
first known bit after 2082 edges, 354 of 513 bits wrong from edge 1892``.

Clock tree
----------

``scripts/clock_tree.tcl`` runs in one session for each mode and corner
(six in all), with the propagated late arrival of the rising edge and the
SDC's derates. Sinks are every register clock pin and every SRAM clock pin.
Port registers are the registers at the end of a timed path from a data
input, or at the start of one to an output. Clock-tree pins are every pin
on the nets from the sinks back to the clock port, through buffers, inverters
and gates. Their slew is held to the SDC's design-wide ``set_max_transition``
(1.0 ns), which covers the clock paths as well, or to a ``-clock_path`` limit
where the SDC sets a tighter one.

On the placed database every clock net is a bare net and the check fails with
``3_place.odb has no clock buffers, so the tree is not built`` in every
mode and corner. To see it work on a real tree we built one in a scratch
session with ``clock_tree_synthesis`` and the stock options, without
legalizing, and ran the check on it. These figures show that the script
reads a tree and are not the flow's::

  core_clk, mode func, corner tt_025C_1v80: 13260 sinks, 16785 clock-tree pins
    insertion, latest          2.272       3.5  pass   u_deframer/u_channel_table/g_entry[94].upper_entry[7]$_DFF_P_/CLK
    skew                       0.761       0.6  FAIL
    mean against axi_clk       1.150       0.6  FAIL
    port registers (129)      -0.311       0.4  pass   u_deframer/input_data[0]$_DFF_P_/CLK (fr_data[0])

A copy of the functional SDC with ``set_max_transition 0.08 -clock_path``
added (``CLOCK_SDC``) failed on that tree with ``clock-path slew 0.101 ns
over the limit of 0.08 ns`` at the slow corner.

Note that in ``shift`` the timer still times ``rst_n`` and ``aresetn`` into
the functional logic of every flop, although ``scan_en`` is held high, so
6,430 core registers count as port registers there and their spread is
judged against 0.4 ns.

Idle power
----------

The bench's ``idle`` and ``workload`` runs are simulated on the netlist in
Verilator with ``scripts/idle_power/kml_power_trace.sv`` as the top. A first
run prints the window of the idle or load phase, and a second one traces
that window into SAIF. The power is then read at the typical corner with the
functional SDC. Three tool faults shaped the script:

* Verilator runs flops built from the kit's cell models wrongly: data pass
  through two flops on one edge. The netlist is therefore simulated with
  cell models that Yosys writes from the typical Liberty, plus models of the
  clock gates, which Liberty leaves out. With the kit's models the bench
  failed on the netlist (``release mismatch`` at cycle 7,893), and with these
  both runs pass and their windows match the RTL's to the cycle.
* OpenSTA's SAIF reader stops at any name that holds the hierarchy divider,
  and every name in the flat netlist does. ``saif_activity.py`` turns the
  trace into ``set_power_activity`` commands instead.
* Verilator traces the bench's ``clk`` as if it never toggled. OpenSTA gives
  the ungated part of each tree its clock's rate whatever the trace says, and
  gated clocks are traced correctly, so this does not reach the figures.

On the newest placed netlist, with parasitics estimated from placement (all
but 133 of 213,442 pins annotated)::

  run                   window (ns)   cells (mW)   SRAMs (mW)
  idle                175746-415746        8.147       34.889
  workload             52434-656754       13.081       34.889
  idle-power: idle at 62.3% of full load, limit 15%
  FAIL idle-power: idle at 62.3% of full load is over the limit of 15%

The placement before it gave 7.400 mW against 13.954 mW (53.0%). In idle
the 959 clock gates take 2.98 mW between them, about 3.1 uW each on the
free-running clock, and the channel table 6.3 mW with its own gates. Of the
cells other than clock gates, the channel table's read logic takes 3.9 mW,
most of it in the buffer tree of its select, the registered channel number,
which changes in every cycle while flags arrive on every channel.
The figures come before the clock tree, whose buffers add the same power to
both runs, so the ratio will not fall by itself. These are estimates: they
rest on placement parasitics and on SRAM views that are typical only.

Routed layout of e58ff56
------------------------

We ran ``make own-checks`` on a copy of the routed database of commit
e58ff56 and on sign-off's extracted parasitics of it (runs record First full
sign-off run), with ``OWN_RESULTS``, ``OWN_PARASITICS`` and ``OWN_DIR``
pointing at the copy and a scratch folder. That layout is older than the
branch clock gates and the present RTL, so its figures test the scripts and
say nothing about the design. The whole run took 12 minutes with 4 threads.

==============  ==========================================================  ===========
check           result                                                      time
==============  ==========================================================  ===========
fourstate       pass on the present RTL, which builds in Icarus now         2 s
scan-shift      pass, 13,432 flops on chains of 1,906 (six), 1,904 and 92   2 min 19 s
clock-tree      fail in all six sessions, figures below                     2 min 34 s
idle-power      fail, idle at 79.6% of full load                            7 min 2 s
==============  ==========================================================  ===========

Clock-tree walk
~~~~~~~~~~~~~~~

The first run on this layout judged only the leaf level of the tree. The
walk back from the sinks followed a cell's input only if the timer called it
a clock pin, and a buffer's input is not one, so it stopped at the leaf
buffers. It now follows every input that carries a clock. The count of 2,576
clock buffers in the runs record Clock tree came from the same walk and is
the leaf level alone. Core clock, func, slow corner:

================================  ===================  ===============================
figure                            before               after
================================  ===================  ===============================
clock-tree pins                   16,054               23,532
clock nets                        2,576                4,957
buffers and inverters, gates      2,576, none          3,996, 959
worst slew (ns)                   0.492 (D0 ``clk0``)  1.377 (a tracker leaf buffer)
judged against                    nothing              1.0, 62 pins over
================================  ===================  ===============================

The worst pin is the input of ``clock_u_tracker_u_loop_gate_u_cell_leaf_2022969``,
behind the tracker loop's gate. The make target now also fails when the final
database has no extracted parasitics of a corner newer than itself, where it
used to fall back to placement estimates, and it no longer takes
``5_route.odb`` or ``4_cts.odb`` in place of a missing ``6_final.odb``. The
scan check likewise needs ``6_final.odb`` unless ``SCAN_ODB`` names another.

Figures in func (ns; port registers and slew give the worst offset and pin):

=========  ======  =========  =====  =====  ==========  =============  ===========
clock      corner  insertion  mean   skew   mean apart  port regs      slew
=========  ======  =========  =====  =====  ==========  =============  ===========
core_clk   slow    5.582      4.400  1.933  1.589       -0.672 (128)   1.377 (62)
core_clk   typ     3.114      2.463  1.077  0.929       -0.366         0.884
core_clk   fast    2.051      1.630  0.700  0.607       -0.233         0.644
axi_clk    slow    2.879      2.811  0.157  1.589       -0.089 (58)    0.213
axi_clk    typ     1.572      1.534  0.091  0.929       -0.053         0.128
axi_clk    fast    1.050      1.023  0.063  0.607       -0.037         0.093
=========  ======  =========  =====  =====  ==========  =============  ===========

Limits: insertion 3.5, skew 0.6, means apart 0.6, port registers 0.4, slew
1.0. Shift gives the same tree figures. Its core port registers are the
6,427 that ``rst_n`` reaches, at 0.793, 0.458 and 0.299 ns from the mean at
the three corners, so the slow and typical corners fail there too. For
comparison, sign-off gave this layout a skew of 1.841 ns and mean arrivals of
4.191 ns (core) and 2.677 ns (AXI) at the slow corner, taken midway between
early and late and without the SRAMs, where this check takes the late
arrival with the 5% derate.

Idle power on the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  run                   window (ns)   cells (mW)   SRAMs (mW)
  idle                175746-415746       24.564       34.889
  workload             52434-656754       30.877       34.889
  FAIL idle-power: idle at 79.6% of full load is over the limit of 15%

Both runs pass the bench on the netlist, and the traces annotate all but 133
of 232,055 pins. The clock group alone is 19.5 mW in idle and 20.5 mW in the
workload, because every one of the 959 leaf gates of this layout hangs on the
free-running trunk. We checked that the gated clocks take their traced
activity: in idle the branch buffer behind the AXI slave's data gate shows no
internal power, and the free-running buffer that feeds that gate 10.2 uW.
Of the 7 minutes, the Verilator build takes 3 min 20 s, the four simulations
2 min 25 s and the two power sessions 70 s.

Seen to fail on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* clock-tree: the e58ff56 layout above misses every figure. With
  ``OWN_PARASITICS`` naming an empty folder, every session stops with
  ``FAIL clock-tree: no extracted parasitics of ss_100C_1v60 newer than
  .../6_final.odb``.
* idle-power: the same layout at 79.6%. With no typical SPEF it stops with
  ``FAIL idle-power: no extracted parasitics newer than the database``.
* scan-shift: with no final database, ``FAIL scan-shift: no database
  .../6_final.odb``.

Routed base of 8cfb739
----------------------

The clock-tree and idle-power checks ran on the routed base of 8cfb739 (own
clock trees, unit gates at the root point) with the parasitics of the
sign-off run recorded in Second full sign-off run. Core clock, func mode::

  corner  insertion (earliest to latest)  skew   port registers  clock-tree slew
  ss      3.537 to 4.404 ns               0.867  0.253           0.799
  tt      1.922 to 2.351 ns               0.429  0.135           0.535
  ff      1.253 to 1.506 ns               0.253  -0.099          --

The AXI clock passes skew (0.161 ns) and its mean is 0.197 ns from the
core's, but its insertion is 3.699 ns at the slow corner. Shift mode gives
the same tree figures. The check fails at the slow corner in both modes, on
insertion and skew. Idle power passes::

  run                   window (ns)   cells (mW)   SRAMs (mW)
  idle                175746-415746        4.659       34.889
  workload             52434-656754       33.139       34.889
  idle-power: idle at 14.1% of full load, limit 15%

Four-state and scan shift were not run on this layout.

What remains
------------

Every check has to run on a layout of the frozen RTL, after sign-off has
extracted its parasitics. ``make signoff`` does both.
