# tree settings
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay at 8 sinks.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 200

# fit clock gate at the root
# The gate is placed beside the clock multiplexer, and after the tree is built its clock input is taken from the
# multiplexer itself. The tree builder would otherwise hang it on a leaf like a flip-flop, and the whole fit domain
# would run a tree depth behind the core domain.
set block [ord::get_db_block]
set clock_mux [$block findInst u_clock_reset.u_clock_mux.u_cell]
set fit_gate [$block findInst u_clock_reset.u_fit_gate.u_cell]
lassign [$clock_mux getLocation] x y
$fit_gate setLocation [expr {$x + [[$clock_mux getMaster] getWidth]}] $y
$fit_gate setPlacementStatus PLACED
detailed_placement

# tree
# Macro latency is not padded with delay buffers, since an early SRAM clock only helps its read and input hold.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -no_insertion_delay

set root_net [[$clock_mux findITerm X] getNet]
set gate_clock [$fit_gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $root_net
