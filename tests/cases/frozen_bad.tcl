# Moves the inner north statistics bank 10 um west of its frozen place, and the first spare cell by name 4.8 um east.
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_stats_banks.u_bank1.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 10 * $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] from ($x, $y) to ([$inst getLocation])"
  }
}

# A start without spares would make this input weaker than the check expects, so it stops here.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set spares [lsort $spares]
if {![llength $spares]} {
  puts "FAIL frozen_bad: no spare_* instance in $::env(FROZEN_DB) to move"
  exit 1
}
set spare [$block findInst [lindex $spares 0]]
set status [$spare getPlacementStatus]
set dont_touch [$spare isDoNotTouch]
$spare setDoNotTouch 0
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + round(4.8 * $dbu)}] $y
$spare setPlacementStatus $status
$spare setDoNotTouch $dont_touch
puts "moved [$spare getName] from ($x, $y) to ([$spare getLocation])"

write_db $::env(FROZEN_BAD)
