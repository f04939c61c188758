# Top global route set-up

# Keep a quarter of M2 for pin access, and a fifth of M3 to M7. With a quarter
# everywhere the placed design came out one track short on M4 beside the
# corners of the keep-out, where the spine's buses squeeze past it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.20

# Repair in every mode
source [file join [file dirname [info script]] top_cts_modes.tcl]
