Synthesis settings at full size
===============================

The first synthesis of the complete RTL (``RULES`` = 16) was run four times
with the ORFS flow on sky130hd, changing only the ABC script, the adder map
and Yosys's own generic ABC pass. Each netlist was then timed without
placement at the slow corner (ss, 1.60 V, 100 C) with the functional
constraints, so with OCV derates and setup uncertainty but ideal clocks and
no wires. The figures are therefore optimistic by the wire delay, and the
SRAM arcs rest on their typical-only Liberty (estimates).

=====================================================  ======  =========  ==========
setting                                                cells   WNS (ns)   TNS (ns)
=====================================================  ======  =========  ==========
stock: ABC speed script, adder map, generic ABC pass   50,103  -6.42      -1,616.9
``ABC_AREA=1``, adder map, generic ABC pass            70,787  -6.27      -1,022.1
``ABC_AREA=1``, adder map, ``SYNTH_ARGS=-noabc``       80,891  -2.91      -48.4
``ABC_AREA=1``, no adder map, ``SYNTH_ARGS=-noabc``    81,339  +1.64      0
=====================================================  ======  =========  ==========

The stock netlist misses the clock by 6.4 ns. Its worst paths are the
tracker's hole count (``u_tracker/count_holes`` to ``stat_event_count``) and
the statistics read-modify-write (``stage3_hit_write`` to ``write_value``),
both chains of mapped full adders, which take about 1.2 ns each at the slow
corner. Only the last setting meets 12.0 ns, with 1.6 ns left for the wires,
so the flow keeps it (``flow/synth.mk``). ABC maps against the typical
Liberty, so its target (``ABC_CLOCK_PERIOD_IN_PS``) is the period divided by
the typical-to-slow delay ratio of about 1.8.

The price is the cell count. The kept netlist has 81,108 cells (a later
snapshot of the same RTL), against the statement of work's estimate of
35,000 and the limits' size of 70,000, whose size check allows 1.5 times
that without buffers and ties (77,693 here). By unit:

==============  ======  =====  =====  ======  =======  ===========
unit            cells   flops  gates  logic   buf/tie  area (um2)
==============  ======  =====  =====  ======  =======  ===========
u_deframer      30,689  6,447  775    21,578  1,889    245,831
u_injector      30,700  5,317  94     24,489  800      247,078
u_tracker       10,848  888    11     9,624   325      65,340
u_statistics    7,190   1,085  81     5,697   327      50,530
u_regfile       1,460   217    8      1,177   58       10,246
u_axi_slave     200     94     3      96      7        2,557
resets, top     21      4      0      8       9        174
total           81,108  14,052 972    62,669  3,415    621,756
==============  ======  =====  =====  ======  =======  ===========

Within them, the channel table holds 28,957 cells (256 entries of flops,
their clock gates and the read multiplexers) and each rule engine 1,429
(22,864 for 16). The rest of the design is 58,244 cells whatever ``RULES``
is, so 12 rules give about 75,400 cells and 20 about 86,800. With the stock
settings a rule is 961 cells and the rest 34,700, so even there 12 rules
come to about 46,000. No value of ``RULES`` between 12 and 20 comes near
35,000 cells. ``scripts/count_cells.tcl`` prints these tables from
``1_synth.odb``.

With ``RULES`` = 12 the same settings give 73,743 cells (570,746 um2): the
rule engines drop to 16,980 cells (1,415 each) and the injector to 24,827,
while the other units stay within 2% of the table above.

Units keep their hierarchy in synthesis (``SYNTH_HIERARCHICAL=1``), so cells
count by unit and registers keep their names for the equivalence proofs.

Stock speed script without the adder map
----------------------------------------

The table above left out one setting: the stock speed script and Yosys's
generic ABC pass, but no full-adder map. The full adders, not ABC's script,
made the stock netlist slow. The same RTL (``RULES`` = 16) was synthesized
both ways and then buffered and repaired at the slow corner without
placement (``repair_design`` and ``repair_timing`` with the functional
constraints, ``test_mode`` and ``scan_en`` held at 0, ideal clocks):

=========================================  ======  ===========  ==============  =============
setting                                    cells   area (um2)   WNS repaired    TNS repaired
=========================================  ======  ===========  ==============  =============
stock speed script, no adder map           51,282  588,537      -0.61           -2.25
``ABC_AREA=1``, no adder map, generic ABC  74,098  590,594      -0.06           -0.06
=========================================  ======  ===========  ==============  =============

The area is the same within half a percent, but the stock script uses
larger cells, so it needs 31% fewer of them. Its only failing endpoints are
the tracker's window loop (``loop_from_update`` with about 100 loads,
buffered as a chain of seven, then the advance search), which the RTL has
to fix in any case because the plan keeps 0.6 ns of loop slack on the routed
base. The flow therefore uses the stock speed script without the adder map
(``flow/synth.mk``), which gives about 47,400 cells at 12 rules. That is
still a third above the statement of work's estimate of 35,000, because the
channel table alone is about 15,500 cells (256 entries of flip-flops and
their read multiplexers), and ``RULES`` stays at 12, the value nearest the
estimate.
