# Drivers over the kit's fanout limit that repair_design leaves (in run r14 two NAND2 outputs of the fit engine with
# nine loads each, from synthesis through every repair) get one buffer for the loads farthest from the driver,
# placed among them, so that neither the driver nor the buffer drives more than fanout_limit. Antenna diodes are no
# loads, as in sign-off's count, and planned trees (dont_touch) are left alone.
set fanout_split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit} {
    continue
  }
  if {[llength $loads] > 2 * $fanout_limit - 1} {
    puts "fanout split: [$net getName] has [llength $loads] loads, more than one buffer can take; left to repair"
    continue
  }
  # the farthest half of the loads, by Manhattan distance from the driver, goes behind the buffer
  lassign [$driver getAvgXY] found driver_x driver_y
  set by_distance {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set moved [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set load_pins {}
  set x_sum 0
  set y_sum 0
  foreach entry $moved {
    lassign $entry distance iterm x y
    lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $moved]
  set location [list [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
  set buffer [insert_buffer -buffer_cell $fanout_split_buffer -load_pins [get_pins $load_pins] -location $location \
    -buffer_name fanout_split_[incr fanout_split_buffers] -net_name fanout_split_[set fanout_split_buffers]_net]
  puts "fanout split: [$net getName], [llength $loads] loads, [llength $moved] behind [get_full_name $buffer]"
}
puts "fanout split: $fanout_split_buffers buffers"
