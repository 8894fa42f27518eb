# Wire repair stage on the routed database, for each net that flow/split_nets.py found to fall apart in the flow's
# extraction of SPLIT_IN (the list in SPLIT_NETS). Run r22's detailed route left one such net, spare_c43_tie_3_out:
# DRC and LVS joined its shapes, but the extraction, and sign-off's with it, gave it two pieces. The extraction first
# orders each wire into trees from the driver (odb's orderWires); on this net the tree from the tie cell ended on a
# Metal2 point where the next collinear Metal2 path of the same line and a Via1 down to a load pin met, and the loads
# behind that point formed a second tree. Routing the net again gave the same wire. The stage writes each such wire
# again with the same metal, each line of collinear paths of one layer that touch or overlap as one path, so that no
# tree ends inside a straight line; on r22's net the extraction then joined every pin. No cell moves and nothing is
# routed. A wire with a form that the stage does not read stops it.
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set stage $::env(SPLIT_OUT)

read_db $build/$::env(SPLIT_IN).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set names {}
set list [open $::env(SPLIT_NETS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $list
puts "split nets: [llength $names] wires to write again"
if {[llength $names] == 0} {
  puts "split nets: none, the input database is the result"
  file copy -force $build/$::env(SPLIT_IN).odb $build/$stage.odb
  exit
}

proc fail {message} {
  puts "ERROR: split nets: $message"
  exit 1
}

# the nets' routes as the DEF writer gives them
set def_file $build/${stage}_in.def
write_def $def_file
set routes [dict create]
set wanted [dict create]
foreach name $names {
  dict set wanted $name 1
}
set in [open $def_file]
set current ""
set in_nets 0
while {[gets $in line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    set current [expr {[dict exists $wanted $net_name] ? $net_name : ""}]
  }
  if {$current ne ""} {
    dict append routes $current " $line"
  }
}
close $in
file delete $def_file

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $routes $name]} {
    fail "no net $name in $::env(SPLIT_IN)"
  }
  set text [dict get $routes $name]
  if {![regexp {\+ ROUTED (.*?)\s*;\s*$} $text -> wiring]} {
    fail "$name: no ROUTED wiring, or wiring followed by other attributes"
  }
  if {[regexp {\+ (FIXED|COVER|NOSHIELD|SHIELD|SOURCE|PROPERTY|NONDEFAULTRULE)} $text]} {
    fail "$name: net attributes that the stage does not write again"
  }

  # elements: {seg layer x1 y1 x2 y2}, {via layer x y name}, {rect layer x y dx1 dy1 dx2 dy2}
  set elements {}
  foreach statement [split [string trim [regsub -all {\s+NEW\s+} $wiring "\n"]] "\n"] {
    set tokens [regexp -all -inline {\S+} $statement]
    set layer [lindex $tokens 0]
    if {[$tech findLayer $layer] eq "NULL"} {
      fail "$name: no layer $layer in: $statement"
    }
    set i 1
    set last {}
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[llength $values] != 2} {
          fail "$name: a point with an extension or a mask, not read: $statement"
        }
        lassign $values x y
        if {$x eq "*"} {
          set x [lindex $last 0]
        }
        if {$y eq "*"} {
          set y [lindex $last 1]
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
          fail "$name: point not read: $statement"
        }
        if {$last ne ""} {
          lappend elements [list seg $layer {*}$last $x $y]
        }
        set last [list $x $y]
        set i [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")" || $last eq ""} {
          fail "$name: patch not read: $statement"
        }
        lappend elements [list rect $layer {*}$last {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]
        set i [expr {$i + 7}]
      } elseif {[regexp {^(MASK|VIRTUAL|TAPER|TAPERRULE|STYLE)$} $token] || [string is integer -strict $token]} {
        fail "$name: '$token' not read: $statement"
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          set via [$block findVia $token]
        }
        if {$via eq "NULL" || $last eq ""} {
          fail "$name: via $token not read: $statement"
        }
        lappend elements [list via $layer {*}$last $token]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        incr i
      }
    }
  }

  # collinear straight paths of one layer that touch or overlap, merged into one path each
  set lines [dict create]
  set others {}
  foreach element $elements {
    if {[lindex $element 0] ne "seg"} {
      lappend others $element
      continue
    }
    lassign $element kind layer_name x1 y1 x2 y2
    if {$x1 != $x2 && $y1 != $y2} {
      fail "$name: a path that is not straight: $element"
    }
    if {$y1 == $y2 && $x1 != $x2} {
      dict lappend lines [list $layer_name h $y1] [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    } elseif {$x1 == $x2 && $y1 != $y2} {
      dict lappend lines [list $layer_name v $x1] [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } else {
      fail "$name: a path of no length: $element"
    }
  }
  set segments {}
  set merges 0
  dict for {line spans} $lines {
    lassign $line layer_name direction at
    set spans [lsort -integer -index 0 $spans]
    set current [lindex $spans 0]
    foreach span [lrange $spans 1 end] {
      if {[lindex $span 0] <= [lindex $current 1]} {
        set current [list [lindex $current 0] [expr {max([lindex $current 1], [lindex $span 1])}]]
        incr merges
      } else {
        lappend segments [list $layer_name $direction $at {*}$current]
        set current $span
      }
    }
    lappend segments [list $layer_name $direction $at {*}$current]
  }

  # the wire again, with the same metal
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    lassign $segment layer_name direction at from to
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    if {$direction eq "h"} {
      $encoder addPoint $from $at
      $encoder addPoint $to $at
    } else {
      $encoder addPoint $at $from
      $encoder addPoint $at $to
    }
  }
  foreach element $others {
    set layer [$tech findLayer [lindex $element 1]]
    if {[lindex $element 0] eq "via"} {
      lassign $element kind layer_name x y via_name
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      set via [$tech findVia $via_name]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia [$block findVia $via_name]
      }
    } else {
      lassign $element kind layer_name x y dx1 dy1 dx2 dy2
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect $dx1 $dy1 $dx2 $dy2
    }
  }
  $encoder end
  puts "split nets: $name written again, [llength $elements] paths read, $merges merged into others"
}
write_db $build/$stage.odb
