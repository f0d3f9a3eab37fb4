# Signal layers of the set-up and wire values for estimates
source $::env(SETUP_DIR)/layers.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# The platform's values stand where the fitted table has none (M1, M8, M9 and the cuts above M7), and it gives
# the supply layers no resistance
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $flow_dir/layer_rc.tcl

# Factors for lone and crowded wires in the estimates on global routes, fitted with the table. The make files
# name this file because its options are the router's own, which OpenROAD does not take.
if {[info exists ::env(LAYER_CROWDING)]} {
  source $::env(LAYER_CROWDING)
}

# From placement on, the estimates price the wires on a quick global route. Only the estimate on global routes
# takes the table layer by layer with its crowding factors, where the one on the placement gives every signal
# wire the same mean value. The route keeps a quarter of each layer's tracks for detailed routing, as the route
# stage does, and accepts overflow because it only prices the wires. A stage that repaired in an incremental
# session routes anew before its last timing, because the routes of such a session time up to 1 ps apart from
# what the database keeps of them, and later stages and the margin dumps read the database.
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25

proc estimate_on_global_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
