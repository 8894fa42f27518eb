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

# sinks by clock
# A pin under the fit clock gate also sees core_clk, so it counts as fit_clk's.
set failed 0
foreach clock $clocks {
  set flops($clock) {}
  set srams($clock) {}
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
  set fanout [llength $loads]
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
