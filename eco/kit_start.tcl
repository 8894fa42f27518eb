# Start of the kit-update ECO: the frozen final database without its metal fill, which the finish stage draws again
# around the new routes, and with any cell that the update bans swapped for an allowed one of the same function.
source flow/open.tcl
read_db $::env(FROZEN_DB)
source flow/kit.tcl
set block [ord::get_db_block]

set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "kit start: [llength $fills] fill shapes removed"

# a banned delay gate becomes the largest one, which the update keeps; no other banned cell has a stand-in
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned_cells} {
    continue
  }
  if {[string match sg13g2_dlygate4sd* $master]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    incr swapped
  } else {
    error "kit start: [$inst getName] is a banned $master with no stand-in"
  }
}
puts "kit start: $swapped banned instances swapped"
write_db $build/7_0_start.odb
