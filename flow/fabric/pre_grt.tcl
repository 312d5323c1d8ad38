# Repair after global routing frees the delay cells for hold too

source flow/fabric/repair.tcl

# Global-route capacity
# Every cell pin is reached on M2, so global routing leaves half of M2 and a
# third of M3 to pin access, as in the tile, and moves longer wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
