# Signal layers of the set-up and wire values for estimates
source $::env(SETUP_DIR)/layers.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# The platform gives the supply layers no resistance
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed high, so they take M5's values rather than the platform's 51 ohm/um
set_wire_rc -clock -layer M5
