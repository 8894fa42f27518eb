# Port registers whose clock arrives more than port_clock_lead ahead of their clock's mean arrival at the slow corner
# are held back by a chain of clock buffers ahead of their clock pins, one chain for each clock net, long enough to
# bring them within port_clock_target of the mean. Port registers are those on a path from a data input or to an
# output. The port budgets of the SDC count from the mean arrival, so an early port register eats into them.
# Port registers more than port_clock_lead behind the mean move up their own branch of the tree: the clock pin leaves
# its leaf net for the first net upstream, through buffers only and never past a clock gate, that stays under the
# fanout limit and whose driver's arrival, plus one port_clock_step, is within port_clock_target of the mean. In run
# r08 the two scan-out registers of the fit domain sat at the leaves of the segmenter's gated subtree, 0.52 ns behind
# fit_clk's mean. The moved pins of each net hang behind a chain of at least one clock buffer placed among them, as
# many as bring them nearest the mean: in run r14, clock pins moved straight onto an upper net of the tree, two
# levels up, came 0.66 ns ahead of the mean, and their long new wire gave them 349 ps of slew at typical.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set port_pins [dict create]
foreach inst [concat [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] \
  [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells]] {
  if {[dict exists $registers [get_full_name $inst]]} {
    dict set port_pins [get_full_name $inst] 1
  }
}
puts "port clock: [dict size $port_pins] port registers"

# a chain of clock buffers at location ahead of load_pins, the first driving them
proc port_clock_chain {load_pins location stages} {
  global port_clock_chains port_clock_buffer
  for {set step 0} {$step < $stages} {incr step} {
    set name port_clock_[incr port_clock_chains]
    set buffer [insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $load_pins] -location $location \
      -buffer_name $name -net_name ${name}_clk]
    puts "port clock: inserted [get_full_name $buffer]"
    set load_pins [list [get_full_name $buffer]/A]
  }
  return [lindex $load_pins 0]
}

set port_clock_chains 0
set port_clock_moves 0
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    continue
  }
  set mean [dict get $means slow]
  set early [dict create]
  set late {}
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $port_pins $inst] || ![dict exists $corners slow]} {
      continue
    }
    set lead [expr {$mean - [dict get $corners slow]}]
    if {-$lead * 1e9 > $port_clock_lead} {
      lappend late [list [sta::get_full_name $pin] [expr {-$lead * 1e9}]]
    }
    if {$lead * 1e9 > $port_clock_lead} {
      set net [get_full_name [get_nets -of_objects [sta::get_full_name $pin]]]
      dict lappend early $net [list [sta::get_full_name $pin] [expr {$lead * 1e9}]]
    }
  }
  dict for {net items} $early {
    set most 0.0
    set load_pins {}
    foreach item $items {
      lassign $item pin lead
      set most [expr {max($most, $lead)}]
      lappend load_pins $pin
    }
    set stages [expr {int(ceil(($most - $port_clock_target) / $port_clock_step))}]
    puts [format "port clock: %s, %d registers up to %.3f ns ahead of the mean %.3f ns, %d buffers" \
      $net [llength $load_pins] $most [expr {$mean * 1e9}] $stages]
    set x_sum 0
    set y_sum 0
    foreach pin $load_pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
    set location [list [expr {double($x_sum) / [llength $load_pins] / $dbu}] \
      [expr {double($y_sum) / [llength $load_pins] / $dbu}]]
    port_clock_chain $load_pins $location $stages
  }
  # moved pins go in groups of at most port_clock_group, one chain each, and every group takes one load of its net
  # pins of one leaf net, from west to east, fill a group together
  set sorted {}
  foreach item $late {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
    lassign [$iterm getAvgXY] found x y
    lappend sorted [list [[$iterm getNet] getName] $x $item]
  }
  set late {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $sorted]] {
    lappend late [lindex $entry 2]
  }
  set moves [dict create]
  set added [dict create]
  foreach item $late {
    lassign $item pin lag
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set chosen NULL
    set chosen_arrival 0.0
    while {true} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match $port_clock_tree_buffers [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set upstream [$net getFirstOutput]
      if {$upstream eq "NULL"} {
        break
      }
      set upstream_pin [get_pins "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"]
      set arrival [expr {[get_property $upstream_pin arrival_max_rise] * 1e-9}]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {[dict exists $added [$net getName]]} {
        lassign [dict get $added [$net getName]] groups last
        if {$last < $port_clock_group} {
          set loads -1
        } else {
          incr loads $groups
        }
      }
      if {$loads >= $port_clock_max_fanout} {
        continue
      }
      set chosen $net
      set chosen_arrival $arrival
      if {($arrival - $mean) * 1e9 + $port_clock_step <= $port_clock_target} {
        break
      }
    }
    if {$chosen eq "NULL"} {
      puts [format "port clock: %s is %.3f ns behind the mean and has no earlier net on its branch" $pin $lag]
      continue
    }
    set net_name [$chosen getName]
    if {[dict exists $added $net_name]} {
      lassign [dict get $added $net_name] groups last
    } else {
      set groups 0
      set last $port_clock_group
    }
    if {$last >= $port_clock_group} {
      incr groups
      set last 0
    }
    incr last
    dict set added $net_name [list $groups $last]
    dict lappend moves [list $net_name $groups] [list $pin $lag $chosen_arrival]
  }
  dict for {group items} $moves {
    lassign $group net_name
    set chosen [$block findNet $net_name]
    set load_pins {}
    set x_sum 0
    set y_sum 0
    foreach item $items {
      lassign $item pin lag chosen_arrival
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      $iterm disconnect
      $iterm connect $chosen
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      lappend load_pins $pin
      incr port_clock_moves
      puts [format "port clock: %s, %.3f ns behind the mean %.3f ns, moved to %s (driver at %.3f ns)" \
        $pin $lag [expr {$mean * 1e9}] $net_name [expr {$chosen_arrival * 1e9}]]
    }
    # The chain's head, a stronger buffer, stands beside the driver of the upper net, so that the net gains a short
    # stub and not a wire to the registers: in run r15 chains hung from an upper net at the registers slowed its
    # driver to 0.25 ns at fast, and its whole subtree's registers by 0.6 ns, which the hold round then padded.
    set stages [expr {max(1, int(round(($mean - $chosen_arrival) * 1e9 / $port_clock_step)) - 1)}]
    set location [list [expr {double($x_sum) / [llength $load_pins] / $dbu}] \
      [expr {double($y_sum) / [llength $load_pins] / $dbu}]]
    set top [port_clock_chain $load_pins $location $stages]
    lassign [[$chosen getFirstOutput] getAvgXY] found x y
    set name port_clock_[incr port_clock_chains]
    set buffer [insert_buffer -buffer_cell $port_clock_head_buffer -load_pins [get_pins $top] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_clk]
    puts "port clock: inserted [get_full_name $buffer] beside the driver of $net_name"
  }
}
puts "port clock: $port_clock_chains buffers, $port_clock_moves clock pins moved up their branch"
