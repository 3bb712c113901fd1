# Placement parasitics with the tree built
# The estimate gives every net the signal layer's RC once the clocks are
# propagated. Clock nets run on met3 and met4, and with met1's resistance
# each tree stage read about 0.3 ns slow; with the clocks ideal it skipped
# the clock wires and read 1.3 ns fast against global routing. met3 for
# every net matched global routing within 0.15 ns at the tree's sinks, and
# overstates the short signal nets a little.
set_wire_rc -signal -layer met3
set_propagated_clock [all_clocks]
estimate_parasitics -placement
