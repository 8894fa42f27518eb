source flow/$::env(DESIGN)/setup.tcl
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-6s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  return [expr {$x0 >= $u0 && $x1 <= $u1 && $y0 >= $v0 && $y1 <= $v1}]
}

# utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set start [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization <= 100.0 * $place_density}] \
  [format "%.2f%% of the core at the floorplan, at most the placement density %.0f%%" $utilization \
  [expr {100.0 * $place_density}]]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set frozen [list 0 0 $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
set found {}
foreach value [concat [corners $die] [corners $core]] {
  lappend found [format %.2f [microns $value]]
}
set same 1
foreach value $found expected $frozen {
  if {abs($value - $expected) > 0.001} {
    set same 0
  }
}
verdict outline $same [format "die %.2f x %.2f um, core %.2f x %.2f um, frozen %.2f x %.2f" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $die_width $die_height]

# macros
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# the edge of the macro that holds its signal pins
proc pin_side {inst} {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lassign [corners [[$inst findITerm A_CLK] getBBox]] u0 v0 u1 v1
  return [expr {$v0 - $y0 < $y1 - $v1 ? "south" : "north"}]
}

set expected {
  bank0 *u_stats_banks.u_bank0.* north south
  bank1 *u_stats_banks.u_bank1.* inner north
  bank2 *u_stats_banks.u_bank2.* inner south
  bank3 *u_stats_banks.u_bank3.* south north
  depth0 *u_gain_tables.u_depth0.* north south
  depth1 *u_gain_tables.u_depth1.* south north
  lateral0 *u_gain_tables.u_lateral0.* north south
  lateral1 *u_gain_tables.u_lateral1.* south north
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {role pattern edge facing} $expected {
  set found [macro $pattern]
  if {[llength $found] != 1} {
    verdict $role 0 "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box($role) [corners [$inst getBBox]]
  lassign $box($role) x0 y0 x1 y1
  set side [pin_side $inst]
  set at_edge [expr {$edge eq "north" ? $y1 == [$core yMax] : $edge eq "south" ? $y0 == [$core yMin] : 1}]
  set west [expr {$x1 <= $middle}]
  set half [expr {[string match bank* $role] ? $west : !$west}]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [inside $box($role) [corners $core]] && \
    $x0 % 5 == 0 && $y0 % 5 == 0}]
  verdict $role [expr {$side eq $facing && $at_edge && $half && $legal}] \
    "[$inst getOrient] at ([microns $x0], [microns $y0]), pins face $side"
}

if {[array size box] == 8} {
  set north_channel [microns [expr {[lindex $box(bank0) 1] - [lindex $box(bank1) 3]}]]
  set south_channel [microns [expr {[lindex $box(bank2) 1] - [lindex $box(bank3) 3]}]]
  set aligned [expr {[lindex $box(bank0) 0] == [lindex $box(bank1) 0] && [lindex $box(bank2) 0] == [lindex $box(bank3) 0]}]
  verdict channels [expr {$aligned && abs($north_channel - $pair_channel) <= 0.5 && abs($south_channel - $pair_channel) <= 0.5}] \
    "$north_channel and $south_channel um between the statistics pairs"
  verdict east_end [expr {[lindex $box(lateral0) 0] >= [lindex $box(depth0) 2] && \
    [lindex $box(lateral1) 0] >= [lindex $box(depth1) 2]}] "lateral banks east of the depth banks"
  set overlapping 0
  foreach first [array names box] {
    foreach second [array names box] {
      if {$first < $second && [overlaps $box($first) $box($second)]} {
        incr overlapping
      }
    }
  }
  verdict overlap [expr {$overlapping == 0}] "$overlapping overlapping macro pairs"
}

# keep-out around every macro
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set rows_inside 0
set cells_inside 0
foreach role [array names box] {
  lassign $box($role) x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keep_out]} {
      incr rows_inside
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [corners [$inst getBBox]] $keep_out]} {
      incr cells_inside
    }
  }
}
verdict keep_out [expr {$macro_halo > 0 && $rows_inside == 0 && $cells_inside == 0}] \
  "$macro_halo um around each macro holds $rows_inside rows and $cells_inside cells"

# pin sides
set south_names {core_clk scan_clk rst_n test_mode scan_enable scan_in* scan_out*}
set misplaced {}
set signal_pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set want none
  if {[string match s_axis_* $name]} {
    set want west
  } elseif {[string match m_axis_* $name]} {
    set want east
  } else {
    foreach pattern $south_names {
      if {[string match $pattern $name]} {
        set want south
      }
    }
  }
  set side unplaced
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape xMin] == [$die xMin]} {
        set side west
      } elseif {[$shape xMax] == [$die xMax]} {
        set side east
      } elseif {[$shape yMin] == [$die yMin]} {
        set side south
        if {[info exists box(bank3)] && ([$shape xMin] < [lindex $box(bank3) 2] || [$shape xMax] > [lindex $box(depth1) 0])} {
          set side "south, outside the gap"
        }
      } elseif {[$shape yMax] == [$die yMax]} {
        set side north
      }
    }
  }
  if {$side ne $want} {
    lappend misplaced "$name ($side)"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
    }
  }
}
verdict supplies [expr {$open_supplies == 0}] "$open_supplies supply pins of cells and macros off their net"

# routing layers
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set settings_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] bottom_layer top_layer
  if {[lsearch $layer_order $bottom_layer] < 0 || [lsearch $layer_order $top_layer] > 4} {
    set settings_ok 0
  }
}
set supply_layers {}
set street_metal5 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
      if {$layer eq "Metal5" && [$shape getWireShapeType] eq "STRIPE"} {
        set over 0
        foreach role [array names box] {
          lassign $box($role) x0 y0 x1 y1
          if {[inside [corners $shape] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
            set over 1
          }
        }
        if {!$over} {
          incr street_metal5
        }
      }
    }
  }
}
set wrong_pins {}
foreach port [$block getBTerms] {
  set supply [expr {[[$port getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply ? $layer ne "TopMetal1" : [lsearch $layer_order $layer] > 4} {
        lappend wrong_pins [$port getName]
      }
    }
  }
}
set high_nets {}
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $starts && [lsearch $layer_order [[$decoder getLayer] getName]] > 4} {
      lappend high_nets [$net getName]
      break
    }
  }
}
verdict layers [expr {$settings_ok && "TopMetal2" ni $supply_layers && $street_metal5 == 0 && \
  [llength $wrong_pins] == 0 && [llength $high_nets] == 0}] \
  "signals on $signal_layers, grid on [lsort $supply_layers] with $street_metal5 Metal5 straps off the macros and their keep-out,\
 [llength $wrong_pins] pins and [llength $high_nets] signal nets above their layers"

# scan chains
# the scan inputs and lockup latches reached from a net, through buffers and delay cells
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      if {$pin eq "A" && [set out [[$inst findITerm X] getNet]] ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && $master eq $::scan_lockup_cell)} {
      lappend loads $inst
    }
  }
  foreach port [$net getBTerms] {
    lappend loads [$port getName]
  }
  return $loads
}

proc first_stage {inst} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_lockup {inst} {
  return [expr {[[$inst getMaster] getName] eq $::scan_lockup_cell}]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# clock domain and subtree (free or the nearest clock gate) of a flip-flop or latch
proc clock_group {inst} {
  set pin [expr {[is_lockup $inst] ? "GATE_N" : "CLK"}]
  set driver [clock_driver [$inst findITerm $pin]]
  set subtree free
  while {$driver ne "NULL"} {
    foreach {domain root} $::scan_domains {
      if {[$driver getName] eq $root} {
        return [list $domain $subtree]
      }
    }
    if {[$driver findITerm GCLK] eq "NULL"} {
      break
    }
    if {$subtree eq "free"} {
      set subtree [$driver getName]
    }
    set driver [clock_driver [$driver findITerm CLK]]
  }
  return {none none}
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_sdfbbp* $master]} {
    incr plain
  }
}

# each chain from scan_in to scan_out, as its flip-flops and latches in order
set lengths {}
set stitched 0
set faults {}
set end_faults {}
set lockup_faults {}
set crossings 0
set latches 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set next ""
  while {$net ne "NULL" && [llength $members] <= [llength $flops]} {
    set next {}
    foreach load [scan_loads $net] {
      if {$load eq $port || [string match *dbInst $load]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1 || [set next [lindex $next 0]] eq $port} {
      break
    }
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  set chain_flops {}
  foreach inst $members {
    if {![is_lockup $inst]} {
      lappend chain_flops $inst
    }
  }
  lappend lengths [llength $chain_flops]
  incr stitched [llength $chain_flops]
  foreach inst $chain_flops {
    set chained([$inst getName]) $chain
  }
  incr latches [expr {[llength $members] - [llength $chain_flops]}]
  if {$next ne $port} {
    lappend faults "chain $chain is open"
    continue
  }

  # ends on free subtrees, and a synchronizer's first stage right before its second stage
  if {[llength $chain_flops]} {
    foreach {end inst} [list first [lindex $chain_flops 0] last [lindex $chain_flops end]] {
      lassign [clock_group $inst] domain subtree
      if {$subtree ne "free"} {
        lappend end_faults "chain $chain's $end flip-flop [$inst getName] is clocked by $domain $subtree"
      }
    }
    if {[first_stage [lindex $chain_flops end]]} {
      lappend end_faults "chain $chain ends on [[lindex $chain_flops end] getName]"
    }
  }
  foreach inst $members following [lrange $members 1 end] {
    if {[first_stage $inst] && ($following eq "" || [is_lockup $following] || \
      [[$following findITerm D] getNet] ne [[$inst findITerm Q] getNet])} {
      lappend end_faults "[$inst getName] is not followed by its second stage"
    }
  }

  # a lockup latch, clocked by the launching domain, wherever the domain changes
  set launch ""
  set between {}
  foreach inst $members {
    if {[is_lockup $inst]} {
      lappend between $inst
      continue
    }
    if {$launch eq "" && [llength $between]} {
      lappend lockup_faults "chain $chain starts on a latch"
    }
    if {$launch ne ""} {
      set from [lindex [clock_group $launch] 0]
      set to [lindex [clock_group $inst] 0]
      if {$from ne $to} {
        incr crossings
        if {[llength $between] != 1} {
          lappend lockup_faults "$from to $to at [$inst getName] with [llength $between] latches"
        }
      }
      foreach latch $between {
        if {[lindex [clock_group $latch] 0] ne $from} {
          lappend lockup_faults "[$latch getName] is not clocked by the launching domain $from"
        }
      }
    }
    set launch $inst
    set between {}
  }
  if {[llength $between]} {
    lappend lockup_faults "chain $chain ends on a latch"
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan [expr {$chain == $scan_chains && $stitched == [llength $flops] && $plain == 0 && \
  $spread <= 1 && [llength $faults] == 0}] \
  "$chain chains of $lengths, $stitched of [llength $flops] scan flip-flops, $plain without scan\
 [lrange $faults 0 3]"
verdict scan_ends [expr {$chain > 0 && [llength $end_faults] == 0}] \
  "first and last flip-flops on free subtrees, [llength $end_faults] faults [lrange $end_faults 0 3]"
verdict lockup [expr {$chain > 0 && [llength $lockup_faults] == 0}] \
  "$crossings domain crossings, $latches lockup latches, [llength $lockup_faults] faults [lrange $lockup_faults 0 3]"

# spare cells
# The share is taken against the synthesised netlist's logic cells (buffers, tie cells and macros aside), because the
# layout's own count grows with every repair and tree buffer.
set share_low 1.5
set share_high 2.5
set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
set synth_logic 0
set netlist_file $::env(BUILD)/1_synth.v
if {[file exists $netlist_file]} {
  set netlist [open $netlist_file]
  while {[gets $netlist line] >= 0} {
    if {[string match "  sg13g2_*" $line] && [regexp {^\s+(sg13g2_\w+)\s+\S} $line -> cell] && \
      ![string match sg13g2_buf_* $cell] && $cell ni $ties} {
      incr synth_logic
    }
  }
  close $netlist
}

proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return 0
  }
  return [expr {[[[$driver getInst] getMaster] getName] eq [lindex $::tie_low 0]}]
}

# whether a pin hangs on the named net, directly or through buffers whose names match pattern
proc behind_buffers {iterm name pattern} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq $name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The clock gate's enable is tied low, or held low by its cluster's first flip-flop, whose data is tied low, so
# that the enable is no constant in timing.
proc held_low {iterm cluster} {
  if {[tied_low $iterm]} {
    return 1
  }
  set driver [clock_driver $iterm]
  return [expr {$driver ne "NULL" && [$driver getName] eq "${cluster}_dff0" && [tied_low [$driver findITerm D]]}]
}

proc family {master} {
  return [regsub {_[0-9]+$} $master {}]
}

set reset_pattern none
foreach {prefix root} $tree_roots {
  if {$root eq $spare_reset} {
    set reset_pattern ${prefix}_*
  }
}
set domain_roots [lmap {domain root} $scan_domains {set root}]

# clusters and the layout's own cells
set cluster_cells [dict create]
set logic_points {}
set layout_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {[regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    dict lappend cluster_cells $cluster $inst
  } elseif {![string match spare_* $name] && $type ni {BLOCK CORE_SPACER}} {
    incr layout_cells
    if {$type eq "CORE"} {
      set bounds [$inst getBBox]
      lappend logic_points [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}] \
        [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}] $name
    }
  }
}

# faults by kind, each with the names it was found on
set spare_faults [dict create]
proc spare_fault {kind name} {
  dict lappend ::spare_faults $kind $name
}
set spare_cells 0
set tie_cells 0
set sites {}
dict for {cluster insts} $cluster_cells {
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $insts {
    set bounds [$inst getBBox]
    set x_sum [expr {$x_sum + ([$bounds xMin] + [$bounds xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$bounds yMin] + [$bounds yMax]) / 2.0}]
    if {[string match ${cluster}_tie_* [$inst getName]]} {
      incr tie_cells
    } else {
      incr spare_cells
    }
  }
  lappend sites [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]

  # clock gate and flip-flops, which stay free for the tree builder and repair
  set gate [$block findInst ${cluster}_gate]
  if {$gate eq "NULL" || [family [[$gate getMaster] getName]] ne [family $spare_clock_gate]} {
    spare_fault missing ${cluster}_gate
  } else {
    if {[$gate isDoNotTouch]} {
      spare_fault "dont_touch set" ${cluster}_gate
    }
    if {![held_low [$gate findITerm GATE] $cluster]} {
      spare_fault "data not tied low" ${cluster}_gate/GATE
    }
    if {![behind_buffers [$gate findITerm SCE] $spare_test_enable *]} {
      spare_fault "SCE off $spare_test_enable" ${cluster}_gate
    }
    set driver [clock_driver [$gate findITerm CLK]]
    if {$driver eq "NULL" || [$driver getName] ni $domain_roots} {
      spare_fault "gate off a free subtree" ${cluster}_gate
    }
  }
  for {set k 0} {$k < $spare_flops} {incr k} {
    set name ${cluster}_dff$k
    set flop [$block findInst $name]
    if {$flop eq "NULL" || [family [[$flop getMaster] getName]] ne [family $spare_flop]} {
      spare_fault missing $name
      continue
    }
    if {[$flop isDoNotTouch]} {
      spare_fault "dont_touch set" $name
    }
    if {![tied_low [$flop findITerm D]]} {
      spare_fault "data not tied low" $name/D
    }
    if {![behind_buffers [$flop findITerm RESET_B] $spare_reset $reset_pattern]} {
      spare_fault "reset off the tree" $name
    }
    if {![info exists chained($name)]} {
      spare_fault "in no chain" $name
    }
    if {$gate ne "NULL" && [clock_driver [$flop findITerm CLK]] ne $gate} {
      spare_fault "clock off its gate" $name
    }
  }

  # gates and diodes, tied low and dont_touch
  foreach {cell count} $spare_gates {
    for {set k 0} {$k < $count} {incr k} {
      set name ${cluster}_[string map {sg13g2_ {}} $cell]_$k
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
        spare_fault missing $name
        continue
      }
      if {![$inst isDoNotTouch]} {
        spare_fault "dont_touch clear" $name
      }
      if {$cell ne $antenna_cell} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && ![tied_low $iterm]} {
            spare_fault "data not tied low" $name/[[$iterm getMTerm] getName]
          }
        }
      }
    }
  }
  set cluster_ties 0
  foreach inst $insts {
    if {![string match ${cluster}_tie_* [$inst getName]]} {
      continue
    }
    incr cluster_ties
    set output [$inst findITerm [lindex $tie_low 1]]
    if {$output eq "NULL" || ![$inst isDoNotTouch] || [$output getNet] eq "NULL" || ![[$output getNet] isDoNotTouch]} {
      spare_fault "dont_touch clear" [$inst getName]
    }
  }
  if {$cluster_ties == 0} {
    spare_fault "no tie cell" $cluster
  }
}

# reach from every logic cell to the nearest cluster site, the centre of the cluster's cells
set farthest 0.0
set farthest_name none
foreach {x y name} $logic_points {
  set least Inf
  foreach {u v} $sites {
    set distance [expr {($u - $x) * ($u - $x) + ($v - $y) * ($v - $y)}]
    if {$distance < $least} {
      set least $distance
    }
  }
  if {$least > $farthest} {
    set farthest $least
    set farthest_name $name
  }
}
set farthest [microns [expr {sqrt($farthest)}]]
set reach_text "no cluster"
if {[llength $sites]} {
  set reach_text [format "farthest logic cell %.1f um from a cluster (%s), %s %.0f um" $farthest $farthest_name \
    [expr {$farthest <= $spare_reach ? "within" : "beyond"}] $spare_reach]
}

set clusters [dict size $cluster_cells]
set share [expr {$synth_logic ? 100.0 * $spare_cells / $synth_logic : 0.0}]
set layout_share [expr {$layout_cells ? 100.0 * $spare_cells / $layout_cells : 0.0}]
if {!$clusters} {
  spare_fault "no spare cells" [$block getName]
}
if {!$synth_logic} {
  spare_fault "no logic cells read" $netlist_file
}
set fault_text {}
dict for {kind names} $spare_faults {
  lappend fault_text "$kind: [llength $names] ([lindex $names 0])"
}
verdict spares [expr {[dict size $spare_faults] == 0 && $share >= $share_low && $share <= $share_high && \
  $farthest <= $spare_reach && $chain > 0 && $spread <= 1}] \
  [format "%d clusters, %d cells and %d tie cells, %.2f%% of %d synthesised logic cells (%.2f%% of %d in the layout),\
 %s, chains within %d, faults %s" $clusters $spare_cells $tie_cells $share $synth_logic $layout_share \
  $layout_cells $reach_text $spread [expr {[llength $fault_text] ? [join $fault_text {, }] : "none"}]]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
