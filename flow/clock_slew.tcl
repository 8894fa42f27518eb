# Register clock pins whose slew at the slow corner is over clock_slew_bound (a sink far from its leaf buffer) hang
# behind a buffer placed among them. The far sinks of one clock net are first grouped by place, each group within a
# box of clock_slew_span (um, width plus height), and each group gets a buffer of its own: in run r14 one leaf of the
# input stage's beat2_clk subtree reached registers 1.4 mm apart, and a single buffer at their centre left them at
# 0.26 to 0.28 ns of slew at typical.
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
set clock_slew_buffers 0
dict for {net load_pins} $far_sinks {
  # groups: {x_low y_low x_high y_high pins}, filled from west to east
  set placed {}
  foreach pin $load_pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    lappend placed [list $x $y $pin]
  }
  set groups {}
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y pin
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x_low y_low x_high y_high pins
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
      if {($x_high - $x_low + $y_high - $y_low) <= $clock_slew_span * $dbu} {
        lset groups $index [list $x_low $y_low $x_high $y_high [concat $pins [list $pin]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $x $y [list $pin]]
    }
  }
  foreach group $groups {
    lassign $group x_low y_low x_high y_high pins
    set location [list [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $clock_slew_buffer -load_pins [get_pins $pins] -location $location \
      -buffer_name clock_slew_[incr clock_slew_buffers] -net_name clock_slew_[set clock_slew_buffers]_clk]
    puts "clock slew: $net, [llength $pins] clock pins behind [get_full_name $buffer]"
  }
}
puts "clock slew: $clock_slew_buffers buffers"
