# Top global route set-up

# Keep a quarter of M2 for pin access, and 15% of M3 to M7. With a fifth the
# route ended one track over on four horizontal gcell edges below the keep-out
# and at the mouth of the channel between banks 6 and 7, where the router
# still had free tracks, while the die as a whole used 16% of its tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15

# Repair in every mode
source [file join [file dirname [info script]] top_cts_modes.tcl]
