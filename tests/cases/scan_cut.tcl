# Ties the scan input of one chained flip-flop low, which cuts its chain in two.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set tie_net ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set tie_net [[$inst findITerm L_LO] getNet]
    break
  }
}
if {$tie_net eq ""} {
  error "no sg13g2_tielo in [$block getName]"
}

set victim ""
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$scan_input getNet] getITerms] {
    if {[$driver isOutputSignal] && [[$driver getInst] findITerm SCD] ne "NULL"} {
      set victim $inst
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "no flip-flop whose scan input comes straight from another"
}

set scan_input [$victim findITerm SCD]
puts "cut before [$victim getName], scan input was [[$scan_input getNet] getName]"
$scan_input disconnect
$scan_input connect $tie_net
write_db $::env(SCAN_CUT)
