# Synthesis settings

# ABC maps against the typical Liberty, where gates are about 1.8 times
# faster than at the slow corner, so its target is the period scaled down.
export ABC_CLOCK_PERIOD_IN_PS = 6500

# Stock speed script with Yosys's generic ABC pass, but no full-adder map:
# mapped full adders make ripple chains of 1.2 ns a bit at the slow corner,
# while Yosys's own carry lookahead meets the clock. The area script with
# -noabc also meets it, with 1.5 times the cells.
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS =

# Units keep their own netlist, so cells count by unit and registers keep
# their names.
export SYNTH_HIERARCHICAL = 1
