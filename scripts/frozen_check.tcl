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

# macros and grid of both databases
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
