set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_enable] getNet]
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]

# placement order
# Flip-flops are taken in horizontal bands, alternately west to east and east to west.
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

# A synchronizer's first stage is stitched right before its second stage, so that it feeds nothing else and no
# chain ends on it.
set first_stages {}
foreach inst $order {
  foreach pattern $scan_first_stages {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
foreach first $first_stages {
  set output [$first findITerm Q]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "scan: [$first getName] does not feed exactly one second stage"
  }
  set second [[lindex $loads 0] getInst]
  set order [lsearch -all -inline -not -exact $order $first]
  set order [linsert $order [lsearch -exact $order $second] $first]
}

# balanced chains
set count [llength $order]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {$start + $count / $scan_chains + ($chain < $count % $scan_chains) - 1}]
  if {[lindex $order $end] in $first_stages} {
    incr end -1
  }
  if {$chain == $scan_chains - 1} {
    set end [expr {$count - 1}]
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# stitch
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low in the RTL until it is stitched, and the tie goes once nothing else uses it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set others [$tied getITerms]
  if {[llength [$tied getBTerms]] == 0 && [llength $others] == 1} {
    odb::dbInst_destroy [[lindex $others 0] getInst]
    odb::dbNet_destroy $tied
  }

  puts $listing "scan_in\[$chain\] [llength $members] [lmap inst $members {$inst getName}] scan_out\[$chain\]"
  puts "scan chain $chain: [llength $members] flip-flops"
}
close $listing
