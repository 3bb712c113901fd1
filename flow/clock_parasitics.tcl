# Placement parasitics with the tree built
# estimate_parasitics gives clock nets the clock layer's RC only while the
# clocks are ideal. With propagated clocks it takes the signal layer's, which
# made each trunk stage about three times slower at the slow corner.
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
set_propagated_clock [all_clocks]
