# Planned trees for the other nets over the kit's fanout limit.
#
# repair_design buffers a net of N loads over the fanout limit F with more buffers than the limit asks: at global
# route in runs r14 and r15, 5,376 repair buffers served 1,241 such nets, where ceil((N - F) / (F - 1)) each, 4,027
# in all, would do. Here every such net that is not a clock net, a planned tree or a port's net gets a tree near
# that count before repair_design runs: each level cuts the loads into groups of neighbours by the same recursive
# bisection as the reset and scan-enable trees and drives each group from a buffer at its centre, and the last
# level leaves the loads nearest the driver on the driver's own net, so that the driver's F pins take the buffers
# of the level and as many loads as are left. The trees are not dont_touch: later repair sizes, moves and removes
# their buffers as it does its own. Sourced after flow/signal_trees.tcl, whose procedures it uses.

set net_tree_clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set net_tree_clock_nets [$net getName] 1
}

set net_tree_candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $net_tree_clock_nets [$net getName]]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set load_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      incr load_count
    }
  }
  if {[llength $drivers] == 1 && $load_count > $tree_fanout} {
    lappend net_tree_candidates $net [lindex $drivers 0]
  }
}

set net_tree_index 0
set net_tree_made 0
set net_tree_least 0
foreach {net driver} $net_tree_candidates {
  lassign [$driver getAvgXY] found driver_x driver_y
  set nodes [tree_loads $net]
  set load_count [llength $nodes]
  incr net_tree_least [expr {($load_count - $tree_fanout + $tree_fanout - 2) / ($tree_fanout - 1)}]
  incr net_tree_index
  set level 0
  while {[llength $nodes] > $tree_fanout} {
    incr level
    set count [llength $nodes]
    set groups [expr {($count - $tree_fanout + $tree_fanout - 2) / ($tree_fanout - 1)}]
    if {$groups <= $tree_fanout} {
      # last level: the nodes nearest the driver stay on its net beside the level's buffers
      set keyed [lmap node $nodes {
        list [expr {abs([lindex $node 0] - $driver_x) + abs([lindex $node 1] - $driver_y)}] $node
      }]
      set keyed [lsort -integer -index 0 $keyed]
      set direct_count [expr {$tree_fanout - $groups}]
      set direct [lmap item [lrange $keyed 0 [expr {$direct_count - 1}]] {lindex $item 1}]
      set grouped [lmap item [lrange $keyed $direct_count end] {lindex $item 1}]
    } else {
      set groups [expr {($count + $tree_fanout - 1) / $tree_fanout}]
      set direct {}
      set grouped $nodes
    }
    set nodes $direct
    set index 0
    foreach cluster [tree_split $grouped $groups $tree_fanout] {
      lassign [tree_buffer net_tree_${net_tree_index}_${level}_[incr index] $cluster] buffer output x y cell
      set input [$buffer findITerm A]
      $input connect $net
      incr net_tree_made
      lappend nodes [list $x $y [tree_pin_cap $input] $input]
    }
  }
}
puts "net trees: [expr {[llength $net_tree_candidates] / 2}] nets over a fanout of $tree_fanout,\
  $net_tree_made buffers (at least $net_tree_least at the fanout limit)"
