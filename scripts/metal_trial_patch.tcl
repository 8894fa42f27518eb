# Trial patch of the metal-only flow: spare buffers and spare inverter pairs in register output nets, at named places
# over the die, so that the logic stays. The script runs once at slow (TRIAL_CORNER), which picks the cluster of each
# place and lists the nets near it with setup slack to spare, and once at fast, which keeps the first net of each list
# with hold slack to spare and writes the patch (TRIAL_PATCH). One corner is loaded a session, as in the ECO rounds.
source flow/$::env(DESIGN)/setup.tcl
set corner $::env(TRIAL_CORNER)
set candidates_file $::env(TRIAL_CANDIDATES)

define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(TRIAL_DB)
read_spef -corner $corner [file rootname $::env(TRIAL_DB)]_$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slack to spare: a buffer and its detour cost up to about 0.3 ns at slow, and a connection over 300 um about 0.8 ns
set setup_floor 1.0
set long_setup_floor 2.5
set hold_floor 0.15
set near_reach 120.0
set long_reach {320.0 500.0}
set list_length 24

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {$corner eq "slow"} {
  # spare list: cluster places and the spares that are still free (input on a tie net, output open)
  set file [open $::env(TRIAL_SPARES)]
  set lines [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  set clusters [dict create]
  foreach line $lines {
    lassign [split $line \t] name master x y cluster domain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "trial patch: spare $name of the list is not in $::env(TRIAL_DB)"
    }
    dict lappend clusters $cluster [list $name $master [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }
  proc free_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        return 0
      }
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $::tie_low 0]} {
          return 0
        }
      }
    }
    return 1
  }

  # Places, found from the macros: each statistics pair's channel and its east end, the fit domain at the die
  # centre, the pin edge of each pair of gain tables, and the output edge. One more place west of the centre takes a
  # net from over 300 um away.
  set core [$block getCoreArea]
  set banks {}
  set tables {}
  foreach inst [$block getInsts] {
    if {[string match u_stats_banks.*.u_macro [$inst getName]]} {
      lappend banks [$inst getBBox]
    } elseif {[string match u_gain_tables.u_depth*.u_macro [$inst getName]]} {
      lappend tables [$inst getBBox]
    }
  }
  set margin [expr {40 * $dbu}]
  set places {}
  set pair 0
  foreach low $banks {
    foreach high $banks {
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {$gap > 0 && $gap < 2 * $pair_channel * $dbu && [$low xMin] == [$high xMin]} {
        set y [expr {([$high yMin] + [$low yMax]) / 2}]
        lappend places [list "statistics pair $pair, channel" [expr {([$low xMin] + [$low xMax]) / 2}] $y buffer any]
        lappend places [list "statistics pair $pair, east end" [expr {[$low xMax] + $margin}] $y inverters any]
        incr pair
      }
    }
  }
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  lappend places [list "fit domain, centre" $centre_x $centre_y inverters fit_clk]
  foreach box $tables {
    set y [expr {[$box yMin] > $centre_y ? [$box yMin] - $margin : [$box yMax] + $margin}]
    set side [expr {[$box yMin] > $centre_y ? "north" : "south"}]
    lappend places [list "gain tables, $side" [expr {([$box xMin] + [$box xMax]) / 2}] $y buffer any]
  }
  set output_y 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[string match m_axis_* [$bterm getName]]} {
      set box [$bterm getBBox]
      incr output_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr outputs
    }
  }
  set output_y [expr {$output_y / max(1, $outputs)}]
  lappend places [list "output edge" [expr {[$core xMax] - $margin}] $output_y buffer any]
  lappend places [list "long connection, west of centre" [expr {round([$core xMin] + 0.35 * [$core dx])}] $centre_y \
    buffer long]
  if {$pair < 2 || [llength $tables] < 2} {
    error "trial patch: $pair statistics pairs and [llength $tables] depth tables found"
  }

  # the nearest cluster with the spares of its kind still free, each cluster once
  set taken {}
  set targets {}
  foreach place $places {
    lassign $place label x y kind rule
    set best ""
    set best_distance Inf
    dict for {cluster spares} $clusters {
      if {$cluster in $taken} {
        continue
      }
      set master [expr {$kind eq "buffer" ? "sg13g2_buf_2" : "sg13g2_inv_2"}]
      set free [lmap spare $spares {
        if {[lindex $spare 1] ne $master || ![free_spare [lindex $spare 0]]} continue
        set spare
      }]
      set needed [expr {$kind eq "buffer" ? 1 : 2}]
      if {[llength $free] < $needed} {
        continue
      }
      set free [lsort -index 0 $free]
      set u [lindex $free 0 2]
      set v [lindex $free 0 3]
      set distance [expr {hypot($u - $x, $v - $y)}]
      if {$distance < $best_distance} {
        set best [list $cluster [lmap spare [lrange $free 0 [expr {$needed - 1}]] {lindex $spare 0}] $u $v]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "trial patch: no cluster with free spares for $label"
    }
    lappend taken [lindex $best 0]
    lappend targets [list $label $kind $rule {*}$best]
  }

  # Register output nets that the synthesized netlist names from the RTL, so that the name is the same in every run,
  # on a functional net: no clock, dont_touch, planned tree or port net, and loads on data pins. Nets whose loads are
  # all cells of synthesis come first, ahead of those with a repair buffer among them. The scan input among the loads
  # stays on the net, and the other loads move behind the spare.
  set names [dict create]
  set cells [dict create]
  set file [open $::env(TRIAL_SYNTH)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*wire\s+\\?(\S+)\s*;} $line -> name] && ![regexp {^_\d+_$} $name]} {
      dict set names $name 1
    } elseif {[regexp {^\s*sg13g2_\w+\s+\\?(\S+)\s*\($} $line -> name]} {
      dict set cells $name 1
    }
  }
  close $file
  proc tree_net {name} {
    foreach {prefix root} $::tree_roots {
      if {[string match ${prefix}* $name] || $name eq $root} {
        return 1
      }
    }
    return 0
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || \
      ![dict exists $names [string map {\\ {}} [$net getName]]] || [tree_net [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" || [[$driver getInst] findITerm CLK] eq "NULL" || \
      [[$driver getInst] isDoNotTouch] || [string match spare_* [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    set usable 1
    set points {}
    set repaired 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
      if {$iterm eq $driver} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $pin in {CLK GATE RESET_B SCE} || \
        [string match spare_* [$inst getName]]} {
        set usable 0
        break
      }
      if {$pin ne "SCD"} {
        lappend loads [pin_name $iterm]
        if {![dict exists $cells [string map {\\ {}} [$inst getName]]]} {
          incr repaired
        }
      }
    }
    if {$usable && [llength $loads] >= 1 && [llength $loads] <= 4} {
      lappend nets [list $net [pin_name $driver] $loads $points $repaired]
    }
  }
  puts "trial patch: [llength $nets] register output nets to choose from"

  set file [open $candidates_file w]
  foreach target $targets {
    lassign $target label kind rule cluster spares u v

    # Where no net lies within reach of the cluster, the reach grows by half its first value, up to three times it.
    set found {}
    for {set reach $near_reach} {![llength $found] && $reach <= 3 * $near_reach} \
      {set reach [expr {$reach + $near_reach / 2}]} {
      foreach item $nets {
        lassign $item net driver loads points repaired
        set near Inf
        set far 0
        foreach point $points {
          lassign $point x y
          set distance [expr {(abs($x - $u) + abs($y - $v)) / double($dbu)}]
          set near [expr {min($near, $distance)}]
          set far [expr {max($far, $distance)}]
        }
        if {$rule eq "long"} {
          if {$near < [lindex $long_reach 0] || $far > [lindex $long_reach 1]} {
            continue
          }
        } elseif {$far > $reach} {
          continue
        }
        set slack [get_property [get_pins $driver] slack_max]
        set domain [lmap clock [get_property [get_pins [string range $driver 0 end-1]CLK] clocks] {get_name $clock}]
        if {$slack < ($rule eq "long" ? $long_setup_floor : $setup_floor) || [llength $domain] != 1 || \
          ($rule eq "fit_clk" && $domain ne "fit_clk")} {
          continue
        }
        lappend found [list [expr {1000 * $repaired + ($rule eq "long" ? -$slack : $far)}] [$net getName] $driver $loads \
          $slack $domain [expr {$rule eq "long" ? [format "%.0f um or more from" $near] : \
          [format "within %.0f um of" $far]}]]
      }
    }
    set found [lrange [lsort -real -index 0 $found] 0 [expr {$list_length - 1}]]
    if {![llength $found]} {
      error "trial patch: no net for $label near $cluster"
    }
    foreach item $found {
      puts $file [join [list $label $kind $cluster $spares {*}[lrange $item 1 end]] \t]
    }
    puts [format "trial patch: %s, %s (%s), %d nets" $label $cluster [join $spares {, }] [llength $found]]
  }
  close $file
  exit
}

# hold at fast, and the patch
set file [open $candidates_file]
set lines [split [string trim [read $file]] \n]
close $file
set chosen [dict create]
set best_hold [dict create]
set used_nets {}
foreach line $lines {
  lassign [split $line \t] label kind cluster spares net driver loads setup domain distance
  if {[dict exists $chosen $label] || $net in $used_nets} {
    continue
  }
  set hold [get_property [get_pins $driver] slack_min]
  if {![dict exists $best_hold $label] || $hold > [dict get $best_hold $label]} {
    dict set best_hold $label $hold
  }
  if {$hold >= $hold_floor} {
    dict set chosen $label [list $kind $cluster $spares $net $loads $setup $hold $domain $distance]
    lappend used_nets $net
  }
}
dict for {label hold} $best_hold {
  if {![dict exists $chosen $label]} {
    error [format "trial patch: no net for %s with %.2f ns of hold slack at fast, the best has %+.3f ns" $label \
      $hold_floor $hold]
  }
}

# The patch names cells and nets as the netlist does, without the database's escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set patch [open $::env(TRIAL_PATCH) w]
puts $patch "# generated by scripts/metal_trial_patch.tcl from $::env(TRIAL_DB) (setup at slow, hold at fast)"
dict for {label item} $chosen {
  lassign $item kind cluster spares net loads setup hold domain distance
  puts $patch ""
  puts $patch [format "# %s, setup %+.3f ns at slow, hold %+.3f ns at fast, pins %s the cluster" $domain $setup \
    $hold $distance]
  puts $patch "\[\[change\]\]"
  puts $patch "place = '$label'"
  puts $patch "spares = \[[join [lmap spare $spares {string cat ' $spare '}] {, }]\]"
  if {$kind eq "buffer"} {
    set spare [lindex $spares 0]
    set output metal_$spare
    set pairs [list [list $spare/A [plain $net]] [list $spare/X $output]]
    set created [list $output]
  } else {
    lassign $spares first second
    set middle metal_$first
    set output metal_$second
    set pairs [list [list $first/A [plain $net]] [list $first/Y $middle] [list $second/A $middle] \
      [list $second/Y $output]]
    set created [list $middle $output]
  }
  foreach load $loads {
    lappend pairs [list [plain $load] $output]
  }
  puts $patch "new_nets = \[[join [lmap name $created {string cat ' $name '}] {, }]\]"
  puts $patch "connect = \["
  foreach pair $pairs {
    puts $patch "  \['[lindex $pair 0]', '[lindex $pair 1]'\],"
  }
  puts $patch "\]"
  puts [format "trial patch: %s: %s into %s (%s), setup %+.3f ns, hold %+.3f ns" $label [join $spares {, }] \
    [plain $net] $domain $setup $hold]
}
close $patch
puts "trial patch: [dict size $chosen] changes written to $::env(TRIAL_PATCH)"
