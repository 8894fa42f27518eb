# usage: SPARE_DB=database SPARE_VIEW=file.tsv openroad -no_init -exit scripts/spare_view.tcl, from the project root
source flow/gain_optimizer/setup.tcl
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : ""}]
set view $::env(SPARE_VIEW)
file delete $view
if {![file isfile $database]} {
  puts "FAIL spare_view: no database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# mix of a cluster
set mix [dict create [string map {sg13g2_ {}} $spare_flop] $spare_flops [string map {sg13g2_ {}} $spare_clock_gate] 1]
foreach {cell count} $spare_gates {
  dict set mix [string map {sg13g2_ {}} $cell] $count
}

# The clock pin is followed up through buffers, inverters and clock gates to the root of a domain's free subtree.
# The roots are checked by name first, because the fit root is itself a clock gate.
set roots [dict create]
foreach {domain root} $scan_domains {
  dict set roots $root ${domain}_clk
}
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::roots [$inst getName]]} {
      return [dict get $::roots [$inst getName]]
    }
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# spares by cluster
set rows {}
set kinds [dict create]
set gate_domain [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(spare_c\d+)_(.+)$} $name -> cluster member]} {
    fail "$name ($master) belongs to no cluster"
    continue
  }
  set cell [string map {sg13g2_ {}} $master]
  if {[regexp {^dff\d+$} $member]} {
    set kind [string map {sg13g2_ {}} $spare_flop]
  } elseif {$member eq "gate"} {
    set kind [string map {sg13g2_ {}} $spare_clock_gate]
  } elseif {[regexp {^tie_\d+$} $member]} {
    set kind [string map {sg13g2_ {}} [lindex $tie_low 0]]
  } elseif {![regexp {^(.+)_\d+$} $member -> kind]} {
    set kind $member
  }
  if {$kind ne $cell} {
    fail "$name is a $cell, not a $kind"
  }
  dict lappend kinds $cluster $cell

  set domain ""
  if {$member eq "gate" || [regexp {^dff\d+$} $member]} {
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      fail "$name: clock pin traced to no clock root"
    }
    if {$member eq "gate"} {
      dict set gate_domain $cluster $domain
    }
  }
  set box [$inst getBBox]
  lappend rows [list $name $master [format %.2f [expr {double([$box xMin]) / $dbu}]] \
    [format %.2f [expr {double([$box yMin]) / $dbu}]] $cluster $domain]
}
if {![llength $rows]} {
  fail "no spare cell in $database"
}

dict for {cluster cells} $kinds {
  set counts [dict create]
  foreach cell $cells {
    dict incr counts $cell
  }
  dict for {kind count} $mix {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      fail "$cluster holds $found $kind, not $count"
    }
  }
}

# every other spare takes the domain of its cluster's gate
set lines [list [join {instance master x_um y_um cluster domain} \t]]
set orphans [dict create]
foreach row [lsort -index 0 $rows] {
  lassign $row name master x y cluster domain
  if {$domain eq "" && [dict exists $gate_domain $cluster]} {
    set domain [dict get $gate_domain $cluster]
  }
  if {$domain eq ""} {
    dict incr orphans $cluster
    continue
  }
  lappend lines [join [list $name $master $x $y $cluster $domain] \t]
}
dict for {cluster count} $orphans {
  fail "$cluster: $count spares without a clock domain, since its gate has none"
}

if {[llength $failures]} {
  foreach message [lrange $failures 0 19] {
    puts "FAIL spare_view: $message"
  }
  if {[llength $failures] > 20} {
    puts "FAIL spare_view: [llength $failures] faults in all"
  }
  exit 1
}
set file [open $view w]
puts $file [join $lines \n]
close $file
set domains [dict create]
foreach line [lrange $lines 1 end] {
  dict incr domains [lindex [split $line \t] 5]
}
puts "PASS spare_view: [expr {[llength $lines] - 1}] spare cells in [dict size $kinds] clusters\
  ([join [lmap {domain count} $domains {list $count $domain}] {, }]), written to $view"
