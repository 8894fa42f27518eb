# usage: [CLOCK_DB=database] openroad -no_init -exit scripts/clock_report.tcl, from the project root
set fanout_limit 8
set clocks {core_clk fit_clk}
set corners {slow fast}

if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
} else {
  set database ""
  foreach stage {6_final 4_cts} {
    if {[file exists build/gain_optimizer/$stage.odb]} {
      set database build/gain_optimizer/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL clock_report: no database with a clock tree"
  exit 1
}

# One session a corner, because with both corners loaded a generated clock's latency mixes them.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  set rows {}
  set groups {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_DB) $database
    if {[catch {exec openroad -no_init -exit -threads 2 [info script] 2>@1} output]} {
      set failed 1
      if {![string match "*FAIL clock_report*" $output]} {
        puts [join [lrange [split $output "\n"] end-5 end] "\n"]
        puts "$corner: FAIL clock_report: the $corner session stopped with an error"
      }
    }
    foreach line [split $output "\n"] {
      if {[string match "row *" $line]} {
        lappend rows [lrange $line 1 end]
      } elseif {[string match "group *" $line]} {
        lappend groups [lrange $line 1 end]
      } elseif {[regexp {^(FAIL|note|parasitics)} $line]} {
        puts "$corner: $line"
      }
    }
  }
  if {[llength $rows] != [llength $corners] * [llength $clocks]} {
    puts "FAIL clock_report: [llength $rows] rows for [llength $corners] corners and [llength $clocks] clocks"
    set failed 1
  }

  puts "clock arrivals in ns from the core_clk port, without derates, on $database"
  set layout "%-6s %-9s %6s  %-20s %6s  %5s  %-20s %7s  %9s"
  puts [format $layout corner clock flops "min/mean/max" skew sram "min/mean/max" fanout "max slew"]
  foreach row $rows {
    puts [format $layout {*}$row]
  }

  # mean arrival of each domain's free and gated flip-flops, and the differences that the tree is balanced to
  if {[llength $groups] != [llength $corners] * 4} {
    puts "FAIL clock_report: [llength $groups] register groups for [llength $corners] corners"
    set failed 1
  }
  puts "mean clock arrival in ns by register group"
  puts [format "%-6s %-9s %-6s %6s %7s" corner clock tree flops mean]
  foreach group $groups {
    lassign $group corner clock kind registers mean
    puts [format "%-6s %-9s %-6s %6d %7.3f" $corner $clock $kind $registers $mean]
    set group_mean($corner,$clock,$kind) $mean
    set group_count($corner,$clock,$kind) $registers
  }
  foreach corner $corners {
    if {[catch {
      foreach clock $clocks {
        set sum($clock) 0.0
        set domain_count($clock) 0
        foreach kind {free gated} {
          set sum($clock) [expr {$sum($clock) + $group_mean($corner,$clock,$kind) * $group_count($corner,$clock,$kind)}]
          incr domain_count($clock) $group_count($corner,$clock,$kind)
        }
      }
      puts [format "%s: fit_clk gated against free %+.3f ns, fit_clk against core_clk %+.3f ns" $corner \
        [expr {$group_mean($corner,fit_clk,gated) - $group_mean($corner,fit_clk,free)}] \
        [expr {$sum(fit_clk) / $domain_count(fit_clk) - $sum(core_clk) / $domain_count(core_clk)}]]
    } message]} {
      puts "FAIL clock_report: register groups missing at $corner ($message)"
      set failed 1
    }
  }

  if {$failed} {
    exit 1
  }
  puts "PASS clock_report: no clock net drives more than $fanout_limit pins"
  exit 0
}

set corner $::env(CLOCK_CORNER)
source flow/gain_optimizer/setup.tcl
foreach library $lib_files($corner) {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

proc summary {values} {
  if {[llength $values] == 0} {
    return [list 0 - -]
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set minimum [lindex $values 0]
  set maximum [lindex $values end]
  set spread [format "%.3f/%.3f/%.3f" $minimum [expr {$total / [llength $values]}] $maximum]
  return [list [llength $values] $spread [format %.3f [expr {$maximum - $minimum}]]]
}

# A register is on the free tree of its clock when the first cell above its clock pin that is not a buffer is the
# clock multiplexer or the fit gate, and behind a clock gate otherwise.
set block [ord::get_db_block]
set clock_mux [$block findInst u_clock_reset.u_clock_mux.u_cell]
set fit_gate [$block findInst u_clock_reset.u_fit_gate.u_cell]
proc tree_kind {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set clock_pin [$db_inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$db_inst findITerm GATE_N]
  }
  if {$clock_pin eq "NULL"} {
    return none
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [expr {$inst eq $::clock_mux || $inst eq $::fit_gate ? "free" : "gated"}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# sinks by clock
# A pin under the fit clock gate also sees core_clk, so it counts as fit_clk's.
set failed 0
foreach clock $clocks {
  set flops($clock) {}
  set srams($clock) {}
  foreach kind {free gated} {
    set kind_total($clock,$kind) 0.0
    set kind_count($clock,$kind) 0
  }
}
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set owner [expr {"fit_clk" in $names ? "fit_clk" : "core_clk"}]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "FAIL clock_report: no clock arrival at [get_full_name $pin]"
    set failed 1
    continue
  }
  set reference [get_property [sta::Pin_instance $pin] ref_name]
  if {[string match RM_IHPSG13_* $reference]} {
    lappend srams($owner) $arrival
  } else {
    lappend flops($owner) $arrival
    set kind [tree_kind [sta::Pin_instance $pin]]
    if {$kind eq "none"} {
      puts "FAIL clock_report: no clock driver above [get_full_name $pin]"
      set failed 1
      continue
    }
    set kind_total($owner,$kind) [expr {$kind_total($owner,$kind) + $arrival}]
    incr kind_count($owner,$kind)
  }
}
foreach clock $clocks {
  foreach kind {free gated} {
    set count $kind_count($clock,$kind)
    puts [format "group $corner $clock $kind $count %.4f" [expr {$count ? $kind_total($clock,$kind) / $count : 0.0}]]
  }
}

# clock nets, their fanout and the slew at each of their pins
foreach clock $clocks {
  foreach net [sta::find_clk_nets [get_clocks $clock]] {
    set owners([$net getName]) $clock
  }
  set widest($clock) 0
  set widest_net($clock) -
  set slowest($clock) 0.0
  set slowest_pin($clock) -
}
set crowded 0
foreach name [array names owners] {
  set owner $owners($name)
  set net [sta::find_net $name]
  set loads [sta::net_load_pins $net]
  # antenna diodes are no loads, as in sign-off's fanout count and the tree depth check: a net keeps the diodes of its
  # old wire when a later ECO round moves its far sinks behind a buffer
  set fanout 0
  foreach pin $loads {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
      incr fanout
    }
  }
  if {$fanout > $widest($owner)} {
    set widest($owner) $fanout
    set widest_net($owner) $name
  }
  if {$fanout > $fanout_limit} {
    incr crowded
    if {$crowded <= 10} {
      puts "FAIL clock_report: clock net $name drives $fanout pins, more than $fanout_limit"
    }
  }
  foreach pin [concat $loads [sta::net_driver_pins $net]] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest($owner)} {
      set slowest($owner) $slew
      set slowest_pin($owner) [get_full_name $pin]
    }
  }
}

if {$crowded > 0} {
  puts "FAIL clock_report: clock nets over the fanout limit of $fanout_limit: $crowded"
  set failed 1
}

foreach clock $clocks {
  if {[llength $flops($clock)] == 0} {
    puts "FAIL clock_report: no flip-flop on $clock"
    set failed 1
  }
  lassign [summary $flops($clock)] count spread skew
  lassign [summary $srams($clock)] sram_count sram_spread
  puts "row $corner $clock $count $spread $skew $sram_count $sram_spread $widest($clock) [format %.3f $slowest($clock)]"
  puts "note: widest $clock net $widest_net($clock), slowest pin $slowest_pin($clock)"
}
if {$failed} {
  exit 1
}
