# tree settings
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay at 8 sinks.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 200
set branch_buffer sg13g2_buf_8

# fit clock gate at the root
# The gate is placed beside the clock multiplexer, and after the tree is built its clock input is taken from the
# multiplexer itself. The tree builder would otherwise hang it on a leaf like a flip-flop, and the whole fit domain
# would run a tree depth behind the core domain.
set db [ord::get_db]
set block [ord::get_db_block]
set clock_mux [$block findInst u_clock_reset.u_clock_mux.u_cell]
set fit_gate [$block findInst u_clock_reset.u_fit_gate.u_cell]
lassign [$clock_mux getLocation] x y
$fit_gate setLocation [expr {$x + [[$clock_mux getMaster] getWidth]}] $y
$fit_gate setPlacementStatus PLACED
detailed_placement

# fit domain branches
# The fit domain's clock gates get a branch of their own beside the branch of its free registers. On one tree the
# gates hang on leaves like flip-flops, and every gated register runs a gate and a subtree behind the free ones
# (0.33 ns at fast in run r12). Their own branch has a few dozen sinks instead of thousands, so it is shallower by
# about what a gate and its subtree add.
set fit_net [[$fit_gate findITerm GCLK] getNet]
set fit_free_net [odb::dbNet_create $block fit_free_clk]
set fit_gates_net [odb::dbNet_create $block fit_gates_clk]
foreach {name net} [list fit_free_root $fit_free_net fit_gates_root $fit_gates_net] {
  set buffer [odb::dbInst_create $block [$db findMaster $branch_buffer] $name]
  [$buffer findITerm A] connect $fit_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x + [[$clock_mux getMaster] getWidth] + [[$fit_gate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}
# The spare clusters' gates go with the free registers, because on the gate branch they made it a level deeper and
# every gated fit register later (246 hold cells on fit_clk paths at detailed route in trial run r20, against 8).
foreach iterm [$fit_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [string match fit_*_root [$inst getName]]} {
    continue
  }
  $iterm disconnect
  if {[$inst findITerm GCLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
    $iterm connect $fit_gates_net
  } else {
    $iterm connect $fit_free_net
  }
}
puts "fit clock: [llength [$fit_free_net getITerms]] pins on the free branch, [llength [$fit_gates_net getITerms]] on the gate branch"
detailed_placement

# SRAM branches
# The SRAMs' inputs need 0.24 to 0.36 ns of hold at fast, more than a register at the pin gives, so their clock
# pins get short branches of their own from the root, which clock them before the registers that drive them.
# Their read and write paths have well over a nanosecond to spare at both corners. The statistics banks and the
# gain tables get a branch each, since the tree builder splits a branch of eight macros by itself and leaves the
# copy of its driver with an open input. A branch buffer's input stays open until the tree is built, because on
# the root net the tree builder would take it for a sink.
set sram_roots {}
set sram_nets {}
foreach unit {u_stats_banks u_gain_tables} {
  set net [odb::dbNet_create $block ${unit}_sram_clk]
  set root [odb::dbInst_create $block [$db findMaster $branch_buffer] ${unit}_sram_root]
  [$root findITerm X] connect $net
  $root setLocation [expr {$x + [[$clock_mux getMaster] getWidth]}] $y
  $root setPlacementStatus PLACED
  lappend sram_roots $root
  lappend sram_nets $net
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $unit.* [$inst getName]]} {
      set clock_pin [$inst findITerm A_CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
  }
}
detailed_placement

# tree
# The fit gate's own net holds the two branch buffers beside it and gets no tree, so every other clock net is listed.
set tree_nets [list [[$clock_mux findITerm X] getNet] $fit_free_net $fit_gates_net {*}$sram_nets]
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && $inst ne $fit_gate} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

# Macro latency is not padded with delay buffers, since an early SRAM clock only helps its read and input hold.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -no_insertion_delay

set root_net [[$clock_mux findITerm X] getNet]
foreach clock_pin [list [$fit_gate findITerm CLK] {*}[lmap root $sram_roots {$root findITerm A}]] {
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $root_net
}

# The tree builder moves each tree's driver toward its sinks, the multiplexer among them, so the fit gate and the
# branch buffers are placed beside the multiplexer once more.
lassign [$clock_mux getLocation] x y
set x [expr {$x + [[$clock_mux getMaster] getWidth]}]
foreach inst [list $fit_gate [$block findInst fit_free_root] [$block findInst fit_gates_root] {*}$sram_roots] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
