read_db $::env(BUILD)/3_1_place_gp.odb
set block [ord::get_db_block]

# the inner north statistics bank turned away from its channel
foreach inst [$block getInsts] {
  if {[string match *u_stats_banks.u_bank1.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# an input pin on the north edge
set die [$block getDieArea]
set x [expr {[$die xMax] / 2000.0}]
place_pin -pin_name s_axis_tvalid -layer Metal2 -location [list $x [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.3 0.6} -force_to_die_boundary

# a chain cut open
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}

write_db $::env(BUILD)/floorplan_bad.odb
