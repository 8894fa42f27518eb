# The tree builder leaves the first buffer of some small gated trees driving all of their sinks, past the kit's
# fanout limit of 8. The loads of such a clock net are split into groups of up to eight neighbours, each group
# behind a copy of the driving buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crowded {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }
  set clocked [string match clkbuf_* [[$driver getInst] getName]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend crowded $net
  }
}

set split_index 0
foreach net $crowded {
  set driver [$net getFirstOutput]
  set buffer [expr {[is_buffer [$driver getInst]] ? [[[$driver getInst] getMaster] getName] : "sg13g2_buf_8"}]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      set row [expr {$y / (50 * $dbu)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set groups [expr {([llength $keyed] + 7) / 8}]
  set size [expr {([llength $keyed] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $keyed]} {incr start $size} {
    set group [lrange $keyed $start [expr {$start + $size - 1}]]
    set name clock_split_[incr split_index]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $output
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item row key x y iterm
      $iterm disconnect
      $iterm connect $output
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock fanout: [llength $crowded] clock nets split behind $split_index buffers"
