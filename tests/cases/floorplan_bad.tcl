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

# chains as the stitching listed them
set listing [open $::env(BUILD)/scan_chains.txt]
set chains [split [string trim [read $listing]] \n]
close $listing

# the first chain cut open in the middle
set victim [$block findInst [lindex [lindex $chains 0] 100]]
[$victim findITerm SCD] disconnect

# the last chain ending on a flip-flop behind a clock gate of its domain
set last [$block findInst [lindex [lindex $chains end] end-1]]
set clock [$last findITerm CLK]
foreach load [[$clock getNet] getITerms] {
  if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm GCLK] ne "NULL"} {
    $clock disconnect
    $clock connect [[[$load getInst] findITerm GCLK] getNet]
    break
  }
}

# a domain crossing without its lockup latch
set latch [$block findInst scan_lockup_0]
foreach load [[[$latch findITerm Q] getNet] getITerms] {
  if {[$load getInst] ne $latch} {
    $load disconnect
    $load connect [[$latch findITerm D] getNet]
  }
}
odb::dbInst_destroy $latch

# Every spare cluster in reach of one logic cell destroyed, that cell chosen with the fewest clusters in reach, so
# that it is left farther than spare_reach from any cluster.
source flow/$::env(DESIGN)/setup.tcl
set clusters [dict create]
set points {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [list $inst $x $y]
  } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    lappend points $x $y
  }
}
set sites {}
dict for {cluster cells} $clusters {
  set x_sum 0.0
  set y_sum 0.0
  foreach cell $cells {
    set x_sum [expr {$x_sum + [lindex $cell 1]}]
    set y_sum [expr {$y_sum + [lindex $cell 2]}]
  }
  lappend sites $cluster [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}]
}
set reach_squared [expr {($spare_reach * [$block getDbUnitsPerMicron]) ** 2}]
set fewest {}
foreach {x y} $points {
  set near {}
  foreach {cluster u v} $sites {
    if {($u - $x) ** 2 + ($v - $y) ** 2 <= $reach_squared} {
      lappend near $cluster
    }
  }
  if {[llength $near] && (![llength $fewest] || [llength $near] < [llength $fewest])} {
    set fewest $near
  }
}
foreach cluster $fewest {
  set nets {}
  foreach cell [dict get $clusters $cluster] {
    set inst [lindex $cell 0]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] ne "NULL"} {
        $net setDoNotTouch 0
        lappend nets $net
      }
    }
  }
  foreach cell [dict get $clusters $cluster] {
    odb::dbInst_destroy [lindex $cell 0]
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "floorplan bad: destroyed spare clusters $fewest"

# in another cluster, a spare gate left free and a spare flip-flop made dont_touch
foreach cluster [dict keys $clusters] {
  if {$cluster ni $fewest} {
    foreach {name value} [list ${cluster}_nand2_1_0 0 ${cluster}_dff0 1] {
      if {[set inst [$block findInst $name]] ne "NULL"} {
        $inst setDoNotTouch $value
      }
    }
    puts "floorplan bad: ${cluster}_nand2_1_0 free, ${cluster}_dff0 dont_touch"
    break
  }
}

write_db $::env(BUILD)/floorplan_bad.odb
