# Functional ECO on the routed database

# First places: nets with more pins than this do not pull new cells, and the rounds of averaging
set place_fanout_limit 24
set place_rounds 12

# Clock: new flops join a leaf net of their root, at most this many on one leaf; a new clock gate drives
# groups of up to leaf_size flops through a leaf buffer each, behind a root buffer, as the tree builder
# built the release's gated branches
set leaf_extra_limit 4
set leaf_size 14
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_leaf_buffer BUFx12f_ASAP7_75t_L

# A port whose logic changes is driven through this buffer
set port_buffer BUFx4_ASAP7_75t_L
