# Signal layers of the set-up; wire values for the estimates are those of flow/wires.tcl
source $::env(SETUP_DIR)/layers.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Global placement
set place_density 0.60

# Scan chains: the core clock's flops share the common chains, other clocks get chains of their own
# (clock port and chain number)
set scan_chain_count 16
set scan_common_clock clk
set scan_own_chains {rp_clk 15}

# Detailed placement may move a cell this far, in microns
set max_displacement 20
