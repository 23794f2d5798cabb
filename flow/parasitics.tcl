# Parasitic estimates
source $platform_dir/setRC.tcl

# Give M8 and M9 a resistance
# The kit leaves both without one, which stops power-grid analysis of the straps (PSM-0021).
# No signal routes on them, so their capacitance is only a placeholder close to M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm per um, but the tree is routed on M5 with about 19.
set_wire_rc -clock -layer M5

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7
