# Bank global route set-up

# Keep a quarter of M2 for pin access, but only 15% of M3 to M6. With a
# quarter, and in the bank sized for 54% with a fifth, the global route left
# M3 short by one track on up to 14 gcell edges above the middle of the pin
# edge, where the return and response buses leave, while the detailed router
# still had free tracks there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15

# Repair in every mode
source [file join [file dirname [info script]] bank_cts_modes.tcl]
