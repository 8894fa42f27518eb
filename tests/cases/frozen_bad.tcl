# Moves the inner north statistics bank 10 um west of its frozen place.
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_stats_banks.u_bank1.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 10 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] from ($x, $y) to ([$inst getLocation])"
  }
}

write_db $::env(FROZEN_BAD)
