# Bank global route set-up

# Keep a quarter of M2 for pin access, but only a fifth of M3 to M6. With a
# quarter everywhere the global route left two tracks short on M3 or M4 where
# the return and response buses meet the pin edge, while the detailed router
# still had room there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.20

# Repair in every mode
source [file join [file dirname [info script]] bank_cts_modes.tcl]
