# Port registers whose clock arrives more than port_clock_lead ahead of their clock's mean arrival at the slow corner
# are held back by a chain of clock buffers ahead of their clock pins, one chain for each clock net, long enough to
# bring them within port_clock_target of the mean. Port registers are those on a path from a data input or to an
# output. The port budgets of the SDC count from the mean arrival, so an early port register eats into them.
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

set port_clock_chains 0
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    continue
  }
  set mean [dict get $means slow]
  set early [dict create]
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $port_pins $inst] || ![dict exists $corners slow]} {
      continue
    }
    set lead [expr {$mean - [dict get $corners slow]}]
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
    for {set step 0} {$step < $stages} {incr step} {
      set name port_clock_[incr port_clock_chains]
      set buffer [insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $load_pins] -location $location \
        -buffer_name $name -net_name ${name}_clk]
      puts "port clock: inserted [get_full_name $buffer]"
      set load_pins [list [get_full_name $buffer]/A]
    }
  }
}
puts "port clock: $port_clock_chains buffers"
