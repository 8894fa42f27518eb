# Moves the sinks of one clock-tree leaf onto another, which then drives more than eight pins.
read_db $::env(CLOCK_SOURCE_DB)
set block [ord::get_db_block]

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [llength [$net getITerms]] > 4} {
    lappend leaves $net
    if {[llength $leaves] == 2} {
      break
    }
  }
}
if {[llength $leaves] < 2} {
  error "fewer than two clock-tree leaves in [$block getName]"
}

lassign $leaves target source
set moved 0
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
}
puts "moved $moved sinks from [$source getName] to [$target getName]"
write_db $::env(CLOCK_DB)
