# Metal-only change on the kit-update ECO's final database: the patch that eco/metal_patch.py has read (METAL_PATCH)
# reconnects spare cells, and only the nets whose pins changed are routed again. No cell is added, moved, resized or
# removed, fill and decoupling cells included.
source flow/open.tcl
read_db $::env(METAL_START)
source flow/kit.tcl
source $::env(METAL_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal_layers $::env(METAL_LAYERS)

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

# A patch names cells and nets as the netlist and the timing reports print them, and the database keeps the escapes
# of bus brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# A dont_touch cell or net refuses a new connection (ODB-0370, ODB-0373), so each one that the patch names is opened
# for the change and closed again after it.
set opened {}
proc open_object {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::opened $object
  }
}

# the patch against the database, before anything changes
set failures {}
set new_nets [dict create]
set patch_cells [dict create]
foreach change $patch_changes {
  lassign $change label spares nets connect disconnect
  foreach name $spares {
    if {[find_inst $name] eq "NULL"} {
      lappend failures "$label: no cell $name"
    }
    dict set patch_cells $name 1
  }
  foreach name $nets {
    if {[find_net $name] ne "NULL"} {
      lappend failures "$label: new net $name exists already"
    }
    dict set new_nets $name 1
  }
  foreach pair $connect {
    lassign $pair pin name
    if {[find_iterm $pin] eq "NULL"} {
      lappend failures "$label: no pin $pin"
    }
    if {[find_net $name] eq "NULL" && ![dict exists $new_nets $name]} {
      lappend failures "$label: no net $name, and the change does not create it"
    }
  }
  foreach pin $disconnect {
    if {[find_iterm $pin] eq "NULL"} {
      lappend failures "$label: no pin $pin"
    }
  }
}
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL metal_eco: $message"
  }
  exit 1
}

set before_cells [cell_places]

# metal fill off the routing layers; TopMetal1 keeps its fill with the grid
set removed 0
set kept 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $metal_layers} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "metal eco: $removed fill shapes removed on $metal_layers, $kept kept"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the changes
set rerouted [dict create]
foreach change $patch_changes {
  lassign $change label spares nets connect disconnect
  foreach name $nets {
    odb::dbNet_create $block $name
  }
  foreach pair $connect {
    lassign $pair pin name
    set iterm [find_iterm $pin]
    open_object [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      open_object $old
      dict set rerouted [$old getName] 1
      $iterm disconnect
    }
    set net [find_net $name]
    open_object $net
    $iterm connect $net
    dict set rerouted [$net getName] 1
  }
  foreach pin $disconnect {
    set iterm [find_iterm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      open_object [$iterm getInst]
      open_object $old
      dict set rerouted [$old getName] 1
      $iterm disconnect
    }
  }
  puts "metal eco: $label: [join $spares {, }], [llength $connect] pins connected, [llength $disconnect] opened"
}
foreach object $opened {
  $object setDoNotTouch 1
}

proc destroy_wires {names} {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $rerouted]
puts "metal eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build/5_metal_congestion.rpt

# Antennas of the new global routes are closed by layer jumpers only, because a new diode is a new cell. The repair
# leaves the global routes that it checked as wires on the rerouted nets, which the detailed router would keep, so
# they are removed again, and the router follows the guides.
repair_antennas -jumper_only
destroy_wires [dict keys $rerouted]
detailed_route -output_drc $build/5_metal_drc.rpt -droute_end_iter $route_iterations -verbose 1

# An antenna left after detailed routing takes the nearest free spare diode (its pin A is open until used).
proc free_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_antennanp_* [$inst getName]] && ![dict exists $::patch_cells [$inst getName]] && \
      [[$inst findITerm A] getNet] eq "NULL"} {
      lappend diodes $inst
    }
  }
  return $diodes
}

# The rerouted nets are checked one by one. Any other net with a violation is found among the words of the checker's
# report, since a check of every net one by one takes about 12 ms a net.
proc antenna_nets {total} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $::rerouted] {
    if {[check_antennas -net $name]} {
      lappend nets [$block findNet $name]
    }
  }
  if {[llength $nets] < $total} {
    check_antennas -report_violating_nets -report_file $::build/5_metal_antenna_nets.rpt
    set file [open $::build/5_metal_antenna_nets.rpt]
    set words [lsort -unique [regexp -all -inline {[^\s:,()]+} [read $file]]]
    close $file
    foreach word $words {
      set net [$block findNet $word]
      if {$net ne "NULL" && ![dict exists $::rerouted $word] && [check_antennas -net $word]} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] < $total} {
    puts "metal eco: [llength $nets] of $total nets with antenna violations found by name"
  }
  return $nets
}

set diodes_used {}
set rounds 0
while {[set total [check_antennas]] && $rounds < $antenna_rounds} {
  set violators [antenna_nets $total]
  if {![llength $violators]} {
    break
  }
  set diodes [free_diodes]
  global_route -start_incremental
  foreach net $violators {
    set best ""
    set best_distance Inf
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach diode $diodes {
        lassign [[$diode findITerm A] getAvgXY] found u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance && [lsearch -exact $diodes_used [$diode getName]] < 0} {
          set best $diode
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "metal eco: no free spare diode for the antenna on [$net getName]"
    }
    set opened {}
    open_object $best
    open_object $net
    [$best findITerm A] connect $net
    foreach object $opened {
      $object setDoNotTouch 1
    }
    lappend diodes_used [$best getName]
    dict set rerouted [$net getName] 1
    destroy_wires [list [$net getName]]
    puts [format "metal eco: antenna on %s, spare diode %s connected %.1f um from its gate" [$net getName] \
      [$best getName] [expr {$best_distance / $dbu}]]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/5_metal_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build/5_metal_antennas.rpt]
puts "metal eco: spare diodes connected: [llength $diodes_used], nets with antenna violations left: $antennas"

# No cell may have changed, fill and decoupling cells included.
set after_cells [cell_places]
set changed {}
dict for {name place} $before_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $after_cells {
  if {![dict exists $before_cells $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  puts "FAIL metal_eco: [llength $changed] cells added, removed, moved or resized: [lrange $changed 0 9]"
  exit 1
}
puts "metal eco: [dict size $before_cells] cells as in the start database"

set file [open $build/metal_rerouted.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
puts "metal eco: [dict size $rerouted] nets rerouted"

global_connect
write_db $build/5_metal.odb
