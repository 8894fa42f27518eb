set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-6s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# the entries of one list that the other lacks, repeats counted
proc missing {from in} {
  set counts [dict create]
  foreach entry $in {
    dict incr counts $entry
  }
  set result {}
  foreach entry $from {
    if {[dict exists $counts $entry] && [dict get $counts $entry] > 0} {
      dict incr counts $entry -1
    } else {
      lappend result $entry
    }
  }
  return $result
}

proc report {name frozen eco} {
  set lost [missing $frozen $eco]
  set added [missing $eco $frozen]
  set detail "[llength $frozen] frozen, [llength $lost] lost, [llength $added] added"
  foreach {label entries} [list lost $lost added $added] {
    if {[llength $entries]} {
      append detail ", $label [lrange $entries 0 1]"
    }
  }
  verdict $name [expr {[llength $frozen] > 0 && [llength $lost] == 0 && [llength $added] == 0}] $detail
}

# macros, spares and grid of both databases
foreach side {frozen eco} variable {FROZEN_DB ECO_DB} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file isfile $path]} {
    verdict inputs 0 "$variable '$path' is not a database"
    puts "frozen check: $failures failed"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  set macros($side) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros($side) [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }

  set spares($side) [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares($side) [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }

  set nets($side) {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set name [$net getName]
    lappend nets($side) $name
    set shapes($side,$name) {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getBlockVia] getName]}]
          lappend shapes($side,$name) [list via $via {*}$box]
        } else {
          lappend shapes($side,$name) [list [[$shape getTechLayer] getName] [$shape getWireShapeType] {*}$box]
        }
      }
    }
  }
  set nets($side) [lsort $nets($side)]
  odb::dbDatabase_destroy $db
}

report macros $macros(frozen) $macros(eco)

# Every spare keeps its master, place, orientation and placement status, so that a metal-only change finds it where
# the frozen layout has it. A design without spares passes with none on either side.
set changes [dict create moved {} resized {} added {} removed {}]
dict for {name entry} $spares(frozen) {
  if {![dict exists $spares(eco) $name]} {
    dict lappend changes removed $name
    continue
  }
  set other [dict get $spares(eco) $name]
  if {[lindex $entry 0] ne [lindex $other 0]} {
    dict lappend changes resized [list $name [lindex $entry 0] [lindex $other 0]]
  }
  if {[lrange $entry 1 end] ne [lrange $other 1 end]} {
    dict lappend changes moved [list $name [lrange $entry 1 end] [lrange $other 1 end]]
  }
}
dict for {name entry} $spares(eco) {
  if {![dict exists $spares(frozen) $name]} {
    dict lappend changes added $name
  }
}
set detail "[dict size $spares(frozen)] frozen"
set changed 0
dict for {label entries} $changes {
  append detail ", [llength $entries] $label"
  incr changed [llength $entries]
}
dict for {label entries} $changes {
  if {[llength $entries]} {
    append detail ", $label [lrange $entries 0 1]"
  }
}
verdict spares [expr {$changed == 0}] $detail

verdict supplies [expr {[llength $nets(frozen)] > 0 && $nets(frozen) eq $nets(eco)}] \
  "special nets [expr {[llength $nets(eco)] ? $nets(eco) : "none"}], frozen [expr {[llength $nets(frozen)] ? $nets(frozen) : "none"}]"
foreach name $nets(frozen) {
  if {$name in $nets(eco)} {
    report $name $shapes(frozen,$name) $shapes(eco,$name)
  }
}

if {$failures} {
  puts "frozen check: $failures failed"
  exit 1
}
puts "frozen check: all passed"
