# Takes a nand2_1 out of the first spare cluster, cuts the clock of the second cluster's gate and adds a buffer named
# as a spare outside any cluster.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d+_gate$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] < 2} {
  puts "FAIL spare_view_bad: fewer than two spare clusters in $::env(SPARE_DB)"
  exit 1
}
set gates [lsort $gates]
set first [string range [lindex $gates 0] 0 end-5]
set second [string range [lindex $gates 1] 0 end-5]

set removed [$block findInst ${first}_nand2_1_0]
if {$removed eq "NULL"} {
  puts "FAIL spare_view_bad: no ${first}_nand2_1_0"
  exit 1
}
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
}
odb::dbInst_destroy $removed
puts "removed ${first}_nand2_1_0"

[[$block findInst ${second}_gate] findITerm CLK] disconnect
puts "disconnected ${second}_gate/CLK"

set stray [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] spare_stray_0]
lassign [[$block findInst [lindex $gates 0]] getLocation] x y
$stray setLocation $x $y
$stray setPlacementStatus PLACED
puts "added spare_stray_0"

write_db $::env(SPARE_BAD)
