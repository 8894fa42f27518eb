# Every flip-flop has a reset pin, so the netlist ties many pins high. Synthesis leaves one tie cell for each
# value, and it is split here so that each new tie cell drives at most eight neighbouring pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_index 0
foreach {cell port} [concat $tie_high $tie_low] {
  set master [[ord::get_db] findMaster $cell]
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    set keyed {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lassign [$iterm getAvgXY] found x y
        set row [expr {$y / (20 * $dbu)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
      }
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # a group also ends where the next pin lies more than 40 um from its first one
    set groups {}
    set group {}
    foreach item $keyed {
      lassign $item row key x y iterm
      if {[llength $group] == 8 || ([llength $group] && abs($x - $first_x) + abs($y - $first_y) > 40 * $dbu)} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set first_x $x
        set first_y $y
      }
      lappend group $item
    }
    if {[llength $group]} {
      lappend groups $group
    }

    foreach group $groups {
      set name tie_split_[incr tie_index]
      set split [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$split findITerm $port] connect $output
      set x_sum 0
      set y_sum 0
      foreach item $group {
        lassign $item row key x y iterm
        $iterm disconnect
        $iterm connect $output
        incr x_sum $x
        incr y_sum $y
      }
      $split setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $split setPlacementStatus PLACED
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
