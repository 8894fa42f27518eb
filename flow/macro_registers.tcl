# A register loaded straight from a macro output is placed at that pin, just outside the keep-out, and then fixed
# there. The SRAM read takes most of the cycle, so the read data register must not be drawn away by its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($macro_halo + 0.5) * $dbu)}]
set anchored {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || $register in $anchored} {
        continue
      }
      set master [$register getMaster]
      set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
      set row_y [expr {$below ? [$box yMin] - $clearance - [$master getHeight] : [$box yMax] + $clearance}]
      $register setLocation [expr {$x - [$master getWidth] / 2}] $row_y
      $register setPlacementStatus PLACED
      lappend anchored $register
    }
  }
}
detailed_placement
foreach register $anchored {
  $register setPlacementStatus FIRM
}
puts "macro registers: [llength $anchored] placed at their macro pins"
