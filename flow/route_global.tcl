# Layer capacities for global routing
# met1 keeps most of its tracks for pin access and the rails. met2 keeps 80%
# because the read ports of D1 face up across a GCell row that the macro
# half covers, and the deframer's context bits overflowed there at 65% once
# repair had added buffers near the pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(KML_FLOW)/padding.tcl
