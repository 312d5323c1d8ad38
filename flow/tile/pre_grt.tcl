# Repair after global routing frees the delay cells for hold too

source [file join [file dirname [info script]] repair.tcl]

# Global-route capacity
# Every cell pin is reached on M2, so global routing leaves half of M2 and a
# third of M3 to pin access and moves the longer wires up to M4 to M6, which
# were less than a fifth used with the platform's 0.25 on every layer.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
