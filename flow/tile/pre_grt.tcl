# Repair after global routing frees the delay cells for hold too

source [file join [file dirname [info script]] repair.tcl]

# Global-route capacity
# Every cell pin is reached on M2, so global routing leaves about two thirds
# of M2 and two fifths of M3 to pin access and moves the longer wires up to M4
# to M6, which were less than a fifth used with the platform's 0.25 on every
# layer. With half of M2 (tile-route-8), the router's first pass found 7,023
# of its 12,002 violations on M2 (3,861 end-of-line keep-outs), where global
# route had read M2 at 65% of its reduced capacity.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
