# Routing layers and the global router's reserve

# The macros block only M1 to M4 and no cell pin sits over them, so M5 to M7
# keep a reserve of 15% against 25% on the pin-access layers. With 25% on
# every layer B0 still had an overflow of 144 after 30 rounds.
# Clock nets take M5 to M7, the layers that the tree's wire estimate assumes
# (set_wire_rc -clock -layer M5) and that were least used in run r5 (M6 36%,
# M7 27% against M3 60%).
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
