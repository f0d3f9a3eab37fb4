# Signal layers of the set-up
source $::env(SETUP_DIR)/layers.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Wire values for estimates before routing. The fitted table overrides the platform's values, which stay for
# the layers that it leaves out, and the platform gives the supply layers no resistance.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $flow_dir/layer_rc.tcl

# Share of each signal layer's tracks that global routing leaves for detailed routing
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25

# Global placement
set place_density 0.60

# Scan chains: the core clock's flops share the common chains, other clocks get chains of their own
# (clock port and chain number)
set scan_chain_count 16
set scan_common_clock clk
set scan_own_chains {rp_clk 15}

# Detailed placement may move a cell this far, in microns
set max_displacement 20
