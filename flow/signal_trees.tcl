set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow-corner wire capacitance of the placement estimate in pF/um, raised as the kit update raises it
set tree_wire_cap [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e6 * $tree_wire_margin}]

set tree_pin_caps [dict create]
proc tree_pin_cap {iterm} {
  global tree_pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $tree_pin_caps $key]} {
    set most 0.0
    foreach pin [get_lib_pins -quiet */$key] {
      set most [expr {max($most, [get_property $pin capacitance])}]
    }
    dict set tree_pin_caps $key $most
  }
  return [dict get $tree_pin_caps $key]
}

# nodes are {x y capacitance iterm}, in database units
proc tree_split {nodes groups fanout} {
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set count [llength $nodes]
  set low_groups [expr {$groups / 2}]
  set high_groups [expr {$groups - $low_groups}]
  set low_count [expr {int(round(double($count) * $low_groups / $groups))}]
  set low_count [expr {max(min($low_count, $fanout * $low_groups), $count - $fanout * $high_groups)}]
  return [concat [tree_split [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups $fanout] \
    [tree_split [lrange $sorted $low_count end] $high_groups $fanout]]
}

# A centre that falls on a macro or its halo is moved to the nearest edge of the halo.
set tree_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend tree_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc tree_clear {x y} {
  global tree_keepouts
  foreach box $tree_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

set tree_drives {}
foreach cell $tree_buffers {
  set resistance 0.0
  foreach pin [get_lib_pins */$cell/X] {
    set resistance [expr {max($resistance, [get_property $pin drive_resistance])}]
  }
  lappend tree_drives $cell $resistance
}

# the loads of a net as nodes {x y capacitance iterm}
proc tree_loads {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend nodes [list $x $y [tree_pin_cap $iterm] $iterm]
    }
  }
  return $nodes
}

# A buffer for one group of nodes, at the group's centre, driving the group: the smallest of tree_buffers whose drive
# resistance times its load stays within tree_slew_target. Returns the buffer, its output net, its centre and cell.
proc tree_buffer {name cluster} {
  global block dbu tree_wire_cap tree_drives tree_slew_target
  set x_sum 0
  set y_sum 0
  foreach node $cluster {
    incr x_sum [lindex $node 0]
    incr y_sum [lindex $node 1]
  }
  lassign [tree_clear [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]] x y

  # the star from the centre, which is longer than the net's Steiner tree
  set wire 0
  set load 0.0
  foreach node $cluster {
    lassign $node node_x node_y capacitance
    incr wire [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set load [expr {$load + $capacitance}]
  }
  set load [expr {$load + double($wire) / $dbu * $tree_wire_cap}]
  foreach {cell resistance} $tree_drives {
    if {$resistance * $load <= $tree_slew_target} {
      break
    }
  }

  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $output
  foreach node $cluster {
    set iterm [lindex $node 3]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $output $x $y $cell]
}

foreach {prefix root_name} $tree_roots {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "signal trees: no net $root_name"
  }
  set nodes [tree_loads $root]
  set load_count [llength $nodes]
  if {$load_count == 0} {
    error "signal trees: $root_name has no loads"
  }
  set tree_nets [list $root]
  set tree_buffers_made {}

  # Each level cuts the nodes into groups of neighbours by recursive bisection and drives each group from a buffer at
  # its centre, until one buffer is left to hang on the root.
  set level 0
  set groups 0
  while {$groups != 1} {
    incr level
    set fanout [expr {$level == 1 ? $tree_fanout : $tree_upper_fanout}]
    set groups [expr {([llength $nodes] + $fanout - 1) / $fanout}]
    set clusters [tree_split $nodes $groups $fanout]
    set nodes {}
    set index 0
    set cells [dict create]
    foreach cluster $clusters {
      lassign [tree_buffer ${prefix}_${level}_[incr index] $cluster] buffer output x y cell
      dict incr cells $cell
      lappend tree_buffers_made $buffer
      lappend tree_nets $output
      set input [$buffer findITerm A]
      lappend nodes [list $x $y [tree_pin_cap $input] $input]
    }
    set summary {}
    dict for {cell count} $cells {
      lappend summary "$count $cell"
    }
    puts "signal trees: $prefix level $level, [llength $clusters] buffers ([join $summary {, }])"
  }
  [lindex $nodes 0 3] connect $root

  # The tree is dont_touch, so that no later repair buffers, resizes or removes it. Supplies are joined first,
  # because global_connect skips dont_touch instances.
  global_connect
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  foreach buffer $tree_buffers_made {
    $buffer setDoNotTouch 1
  }
  puts "signal trees: $prefix, $load_count loads, $level buffers from the root to every load"
}
