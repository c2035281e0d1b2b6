source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives the supply layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Clock nets route on M4 to M7. Held to M5 to M7, above the macros'
# obstruction, their horizontal runs had only M6, which the array's crossing
# data also takes, and global routing overflowed round the array (run b1).
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 to M4 carry the pin access, and at the platform's flat 25% detailed
# routing spent its first three iterations there (run a1). More room is
# kept back on them, so that global routing spreads the demand upward.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.25
