# Register clock pins whose slew at the slow corner is over clock_slew_bound (a sink far from its leaf buffer) hang
# behind a buffer placed among them, one buffer for each clock net.
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
set clock_slew_buffers 0
dict for {net load_pins} $far_sinks {
  set x_sum 0
  set y_sum 0
  foreach pin $load_pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set location [list [expr {double($x_sum) / [llength $load_pins] / $dbu}] \
    [expr {double($y_sum) / [llength $load_pins] / $dbu}]]
  set buffer [insert_buffer -buffer_cell $clock_slew_buffer -load_pins [get_pins $load_pins] -location $location \
    -buffer_name clock_slew_[incr clock_slew_buffers] -net_name clock_slew_[set clock_slew_buffers]_clk]
  puts "clock slew: $net, [llength $load_pins] clock pins behind [get_full_name $buffer]"
}
puts "clock slew: $clock_slew_buffers buffers"
