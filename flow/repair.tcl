# Antenna repair on a layout with the planned reset and scan-enable trees. The trees are dont_touch, which the repair
# does not honour: a diode for one of their nets stops it (ODB-0373). Their nets are opened for the repair and
# closed again after it.
proc repair_antennas_with_trees {args} {
  set closed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend closed $net
    }
  }
  repair_antennas {*}$args
  foreach net $closed {
    $net setDoNotTouch 1
  }
}

# repair_timing can string buffers one after another onto a side branch of a critical net, each one isolating the
# one before it, until the branch fails itself (run r13: 50 in series on the start request into the sequencer). Every
# buffer of such a chain but the first is removed after the repair.
proc buffer_chain_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
      continue
    }
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend links [$inst getName]
    }
  }
  return $links
}

proc remove_buffer_chains {} {
  set links [buffer_chain_links]
  if {[llength $links] > 0} {
    remove_buffers {*}$links
  }
  puts "buffer chains: [llength $links] buffers removed"
}

# Fill and decoupling cells are placed once, ahead of the first detailed route. A later round that adds, moves or
# resizes cells lifts every fill-class cell with fill_lift, and fill_restore then puts back each one that no changed
# cell overlaps, where it was, and fills what is left with plain fill only, so that no decoupling cell ever goes into
# a gap beside wires that are already routed.
proc fill_lift {} {
  set block [ord::get_db_block]
  set fills {}
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fills [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
      dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return [list $fills $cells]
}

proc fill_restore {record plain_cells} {
  lassign $record fills cells
  set db [ord::get_db]
  set block [ord::get_db_block]

  # cells new, moved or resized since fill_lift, by row, and every row that such a cell or a removed one occupied
  set changed [dict create]
  set rows_touched [dict create]
  set changed_count 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    set now [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
      dict lappend changed $y [list [$box xMin] [$box xMax]]
      dict set rows_touched $y 1
    }
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] old_master old_location
      set height [[$db findMaster $old_master] getHeight]
      for {set y [lindex $old_location 1]} {$y < [lindex $old_location 1] + $height} {incr y [$master getHeight]} {
        dict set rows_touched $y 1
      }
    }
    incr changed_count
  }
  dict for {name was} $cells {
    if {![dict exists $present $name]} {
      lassign $was old_master old_location
      dict set rows_touched [lindex $old_location 1] 1
      incr changed_count
    }
  }

  # every fill and decoupling cell that no changed cell overlaps goes back where it was
  set restored 0
  set lifted 0
  set masters [dict create]
  foreach fill $fills {
    lassign $fill name master_name x y orient
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name [$db findMaster $master_name]
    }
    set master [dict get $masters $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $changed $y]} {
      foreach span [dict get $changed $y] {
        lassign $span u0 u1
        if {$u0 < $x1 && $u1 > $x} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      incr lifted
    }
  }

  # The gaps left in the touched rows get plain fill, widest first.
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {y flag} $rows_touched {
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set plain {}
  foreach cell $plain_cells {
    set master [$db findMaster $cell]
    lappend plain [list [$master getWidth] $master]
  }
  set plain [lsort -integer -decreasing -index 0 $plain]
  set added 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x y
    if {![dict exists $rows_touched $y]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    lappend spans [list $row_end $row_end]
    set x $row_x
    foreach span $spans {
      lassign $span u0 u1
      while {$x + $site <= min($u0, $row_end)} {
        foreach item $plain {
          lassign $item width master
          if {$x + $width <= min($u0, $row_end)} {
            break
          }
        }
        set inst [odb::dbInst_create $block $master fill_restore_${y}_$x]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        incr added
      }
      set x [expr {max($x, $u1)}]
    }
  }
  global_connect
  puts "fill: $changed_count cells new, moved, resized or removed; $restored fill and decoupling cells put back, $lifted\
    left out under them, $added plain fill cells in [dict size $rows_touched] rows"
}
