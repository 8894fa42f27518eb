# A register loaded straight from a macro output is placed at that pin, just outside the keep-out, and then fixed
# there. The SRAM read takes most of the cycle, so the read data register must not be drawn away by its loads.
# A register that drives macro inputs of one macro only is fixed at its pin in the same way, so that each macro
# input is a short net and hold delay on it serves that macro alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($macro_halo + 0.5) * $dbu)}]
set anchored {}
set input_registers 0

proc macro_loads {net} {
  set macros {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [[$inst getMaster] isBlock] && $inst ni $macros} {
      lappend macros $inst
    }
  }
  return $macros
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set registers {}
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend registers [$load getInst]
        }
      }
    } elseif {[$pin isInputSignal] && [macro_loads $net] eq [list $macro]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "Q"} {
          lappend registers [$driver getInst]
          incr input_registers
        }
      }
    }
    lassign [$pin getAvgXY] found x y
    foreach register $registers {
      if {$register in $anchored} {
        continue
      }
      set master [$register getMaster]
      set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
      set row_y [expr {$below ? [$box yMin] - $clearance - [$master getHeight] : [$box yMax] + $clearance}]
      # room at the core's ends for a larger flop, since repair may resize a fixed register
      set core [$block getCoreArea]
      set room [expr {10 * $dbu}]
      set register_x [expr {min(max($x - [$master getWidth] / 2, [$core xMin] + $room), \
        [$core xMax] - [$master getWidth] - $room)}]
      $register setLocation $register_x $row_y
      $register setPlacementStatus PLACED
      lappend anchored $register
    }
  }
}
detailed_placement
foreach register $anchored {
  $register setPlacementStatus FIRM
}
puts "macro registers: [llength $anchored] placed at their macro pins, $input_registers of them at inputs"
