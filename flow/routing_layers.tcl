# routing layers of the route stage, also read where the tree is routed globally ahead of it
# Signals use M2 to M7 and reach the cell pins on M1. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
