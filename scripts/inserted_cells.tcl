# usage: INSERTED_DB=database INSERTED_WORK=folder INSERTED_STAGE=final|before|before_shift THREADS=n \
#   openroad -no_init -exit scripts/inserted_cells.tcl, from the project root
# The before stages read the pins that the final stage lists, and scripts/inserted_cells.py makes the tables.
source flow/gain_optimizer/setup.tcl
set database $::env(INSERTED_DB)
set work $::env(INSERTED_WORK)
set stage $::env(INSERTED_STAGE)
if {![file exists $database]} {
  puts "FAIL inserted_cells: no database $database"
  exit 1
}
set_thread_count $::env(THREADS)
file mkdir $work

# hold is judged at the fast corner, in a session of that corner alone
define_corners fast
foreach lib $lib_files(fast) {
  read_liberty -corner fast $lib
}
read_db $database
source flow/kit.tcl
source flow/gain_optimizer/wire_rc.tcl

# parasitics
# The final database is timed on its own extraction at the fast corner's scale, as in the ECO rounds. The database
# before hold repair is timed on placement estimates, as its hold repair was.
set spef [file rootname $database].spef
if {$stage eq "final" && [file exists $spef]} {
  set scaled $work/fast.spef
  exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $cap_scale(fast) PF/" $spef > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $cap_scale(fast) PF$" $scaled}]} {
    puts "FAIL inserted_cells: $spef has no capacitance unit of 1 PF to scale"
    exit 1
  }
  read_spef -corner fast $scaled
  file delete $scaled
  set parasitics "extraction $spef, capacitance times $cap_scale(fast)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
if {$stage eq "before_shift"} {
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  # scan_enable is left free, as hold repair left it, so that the shift paths into the scan inputs are timed too
  unset_case_analysis [get_ports scan_enable]
}

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {name} {
  if {[string match */* $name]} {
    return [get_pins -quiet $name]
  }
  return [get_ports -quiet $name]
}

# Slack first, with the derates of the SDC, then slack and clock arrivals without them. The shift mode gives the
# slack alone.
if {$stage in {before before_shift}} {
  set listing [open $work/pins.txt]
  set requests [split [string trim [read $listing]] \n]
  close $listing
  set out [open $work/$stage.tsv w]
  puts $out "meta\tdatabase\t$database"
  puts $out "meta\tparasitics\t$parasitics"
  puts $out "meta\tworst_hold\t[format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  set pins [dict create]
  foreach request $requests {
    lassign $request kind name
    set pin [sta_pin $name]
    if {$pin eq ""} {
      puts $out "missing\t[plain $name]"
    } else {
      dict set pins $name [list $kind $pin]
    }
  }
  dict for {name item} $pins {
    lassign $item kind pin
    if {$kind eq "slack"} {
      puts $out "slack\t[plain $name]\t[get_property $pin slack_min]"
    }
  }
  if {$stage eq "before"} {
    unset_timing_derate
    dict for {name item} $pins {
      lassign $item kind pin
      if {$kind eq "slack"} {
        puts $out "nominal\t[plain $name]\t[get_property $pin slack_min]"
      } else {
        puts $out "arrival\t[plain $name]\t[get_property $pin arrival_max_rise]"
      }
    }
  }
  close $out
  exit
}

# clock sources of the SDC
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc is_transparent {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}

proc is_hold {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# The clock of a clock pin, from its net up the tree to a clock source of the SDC, with the nearest clock gate on
# the way (root when none) and the leaf net. The multiplexer is passed through A0, since test_mode is low in the
# functional mode.
set clock_memo [dict create]
proc clock_of {iterm} {
  set leaf [$iterm getNet]
  if {$leaf eq "NULL"} {
    return {unknown - -}
  }
  set key [$leaf getName]
  if {[dict exists $::clock_memo $key]} {
    return [dict get $::clock_memo $key]
  }
  set clock unknown
  set gate root
  set net $leaf
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[dict exists $::clock_sources [$port getName]]} {
          set clock [dict get $::clock_sources [$port getName]]
        }
      }
      break
    }
    set name [plain [pin_name $driver]]
    if {[dict exists $::clock_sources $name]} {
      set clock [dict get $::clock_sources $name]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      if {$gate eq "root"} {
        set gate [plain [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_mux2_\d+$} $master]} {
      set net [[$inst findITerm A0] getNet]
    } else {
      set clock "unknown:[plain $name]"
      break
    }
  }
  set found [list $clock $gate [plain $key]]
  dict set ::clock_memo $key $found
  return $found
}

# kind of a load pin: scan input, SRAM pin, other data pin of a register or clock gate, clock pin, or logic
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return clock
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[$mterm getName] in {SCD SI} && [$inst findITerm SCD] ne "NULL"} {
    return scan
  }
  if {[clock_pin $inst] ne "NULL"} {
    return data
  }
  return logic
}

# loads of a net through buffers and delay cells, as {kind name iterm}, with no iterm for an output port
proc leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_transparent $inst]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[leaves $next]
      }
    } else {
      lappend found [list [load_kind $iterm] [pin_name $iterm] $iterm]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found [list port [$port getName] NULL]
    }
  }
  return $found
}

# driver of a net behind buffers and delay cells, as {kind name iterm net}
proc root_of {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        return [list none - NULL $net]
      }
      return [list port [[lindex $ports 0] getName] NULL $net]
    }
    set inst [$driver getInst]
    if {![is_transparent $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none - NULL NULL]
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[clock_pin $inst] ne "NULL"} {
    set kind register
  } else {
    set kind logic
  }
  return [list $kind [pin_name $driver] $driver $net]
}

# census
set counts [dict create]
set hold_cells {}
set repair_cells {}
set repair_pattern {^(fanout|wire|max_cap|max_length|split|rebuffer|load_slew|gain|input|output)\d+$}
append repair_pattern {|^(port_clock|clock_slew)_\d+$}
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  # spares and their tie cells go first, since their masters also serve as buffers, diodes and ties
  if {[regexp {^spare_c\d+_} $name]} {
    dict incr spares [string map {sg13g2_ {}} [$master getName]]
  } elseif {[is_hold $inst]} {
    lappend hold_cells $inst
    if {![regexp {^hold\d+$} $name]} {
      dict incr counts hold_by_master
    } elseif {![string match sg13g2_dlygate* [$master getName]]} {
      dict incr counts hold_by_name
    }
  } elseif {[regexp $repair_pattern $name]} {
    lappend repair_cells $inst
  } elseif {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fillers
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    dict incr counts antenna
  } elseif {[regexp {^(clkbuf_|clkload\d|clock_split_|fit_free_root$|fit_gates_root$|fit_trunk$|u_\w+_sram_root$)} $name]} {
    dict incr counts clock_tree
  } elseif {[regexp {^(reset_tree|scan_enable_tree)_\d+_\d+$} $name]} {
    dict incr counts planned_trees
  } elseif {[regexp {^net_tree_\d+_\d+_\d+$} $name]} {
    dict incr counts net_trees
  } elseif {[string match tie_split_* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
}
dict set counts hold [llength $hold_cells]
dict set counts repair [llength $repair_cells]

set out [open $work/final.tsv w]
puts $out "meta\tdatabase\t$database"
puts $out "meta\tparasitics\t$parasitics"
puts $out "meta\thold_margin\t$hold_margin"
puts $out "meta\tworst_hold\t[format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
dict for {kind count} $counts {
  puts $out "census\t$kind\t$count"
}
dict for {kind count} $spares {
  puts $out "spare\t$kind\t$count"
}

# Repair round of each hold cell: the first of the flow's databases after a hold repair, beside this one, that holds
# it. Later rounds are read first so that earlier ones overwrite them.
set round_of [dict create]
foreach round {5_7_eco 5_5_eco 5_4_eco_hold 4_cts} {
  set file [file join [file dirname $database] $round.odb]
  if {![file exists $file]} {
    continue
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  foreach inst [[[$other getChip] getBlock] getInsts] {
    if {[is_hold $inst]} {
      dict set round_of [$inst getName] $round
    }
  }
  odb::dbDatabase_destroy $other
}

# hold cells
# The chain of a hold cell is followed forward to its loads and back to its driver. Loads on logic stand for the
# endpoints behind that logic. The endpoint that binds is the one with the least hold slack.
set clock_pins [dict create]
set slack_pins [dict create]
set hold_rows {}
foreach inst $hold_cells {
  set candidates {}
  foreach leaf [leaves [[$inst findITerm X] getNet]] {
    lassign $leaf kind name iterm
    if {$kind ne "logic"} {
      lappend candidates [list $kind $name $iterm]
      continue
    }
    foreach pin [get_fanout -from [get_pins $name] -endpoints_only -flat] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        lappend candidates [list port [get_full_name $pin] NULL]
      } else {
        lappend candidates [list [load_kind $db_pin] [pin_name $db_pin] $db_pin]
      }
    }
  }
  set binding {}
  set least 1e9
  set kinds {}
  foreach candidate [lsort -unique -index 1 $candidates] {
    lassign $candidate kind name
    set slack [get_property [sta_pin $name] slack_min]
    lappend kinds $kind
    if {[string is double -strict $slack] && $slack < $least} {
      set least $slack
      set binding $candidate
    }
  }
  set kinds [join [lsort -unique $kinds] ,]

  set capture [list - - - -]
  set endpoint -
  set endpoint_kind none
  if {$binding ne ""} {
    lassign $binding endpoint_kind endpoint iterm
    dict set slack_pins $endpoint 1
    if {$iterm eq "NULL"} {
      set capture [list - port - -]
    } else {
      set clock [clock_pin [$iterm getInst]]
      set capture [list [pin_name $clock] {*}[clock_of $clock]]
      dict set clock_pins [pin_name $clock] 1
    }
  } else {
    set least -
  }

  lassign [root_of [[$inst findITerm A] getNet]] root_kind root_name root_iterm
  set launch [list $root_name - - -]
  switch $root_kind {
    register - sram {
      set clock [clock_pin [$root_iterm getInst]]
      set launch [list [pin_name $clock] {*}[clock_of $clock]]
      dict set clock_pins [pin_name $clock] 1
    }
    port {
      set launch [list $root_name port - -]
    }
    logic {
      set launch_clocks {}
      set starts [get_fanin -to [get_pins $root_name] -startpoints_only -flat]
      foreach pin $starts {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
          lappend launch_clocks port
        } else {
          lappend launch_clocks [lindex [clock_of $db_pin] 0]
        }
      }
      if {[llength $launch_clocks] == 0} {
        set launch_clocks none
      }
      set launch [list "logic:[llength $starts]" [join [lsort -unique $launch_clocks] ,] - -]
    }
  }
  set round -
  if {[dict exists $round_of [$inst getName]]} {
    set round [dict get $round_of [$inst getName]]
  }
  lappend hold_rows [list [$inst getName] [[$inst getMaster] getName] $endpoint_kind $endpoint {*}$capture \
    {*}$launch $kinds $least $round]
}

# repair buffers
# Each buffer is judged by its whole tree: the driver behind the buffers and the loads beyond them.
set trees [dict create]
set repair_rows {}
foreach inst $repair_cells {
  lassign [root_of [[$inst findITerm A] getNet]] root_kind root_name root_iterm root_net
  if {$root_net eq "NULL"} {
    lappend repair_rows [list [$inst getName] [[$inst getMaster] getName] none - - 0 0 0 0 -]
    continue
  }
  set key [$root_net getName]
  if {![dict exists $trees $key]} {
    set tally [dict create clock 0 sram 0 port 0]
    set units [dict create]
    set loads [leaves $root_net]
    foreach leaf $loads {
      lassign $leaf kind name
      if {[dict exists $tally $kind]} {
        dict incr tally $kind
      }
      if {[regexp {^([^./]+)\.} $name -> unit]} {
        dict incr units $unit
      }
    }
    # the unit that holds most of the loads, for drivers that synthesis left without a hierarchical name
    set load_unit -
    set most 0
    dict for {unit count} $units {
      if {$count > $most} {
        set most $count
        set load_unit $unit
      }
    }
    dict set trees $key [list [llength $loads] {*}[dict values $tally] $load_unit]
  }
  lappend repair_rows [list [$inst getName] [[$inst getMaster] getName] $root_kind $root_name $key \
    {*}[dict get $trees $key]]
}

# scan hops, from each scan flip-flop back to the register or port that feeds its scan input
set hop_rows {}
foreach inst [$block getInsts] {
  set scan [$inst findITerm SCD]
  if {$scan eq "NULL" || [$scan getNet] eq "NULL"} {
    continue
  }
  set holds 0
  set net [$scan getNet]
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_transparent [$driver getInst]]} {
      break
    }
    incr holds [is_hold [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lassign [root_of [$scan getNet]] root_kind root_name root_iterm
  set capture [clock_pin $inst]
  dict set clock_pins [pin_name $capture] 1
  dict set slack_pins [pin_name $scan] 1
  set launch_clock -
  set launch_gate -
  set launch_leaf -
  set launch $root_name
  if {$root_kind eq "register"} {
    set clock [clock_pin [$root_iterm getInst]]
    set launch [pin_name $clock]
    dict set clock_pins $launch 1
    lassign [clock_of $clock] launch_clock launch_gate launch_leaf
  }
  lappend hop_rows [list $launch [pin_name $capture] [pin_name $scan] $holds $root_kind $launch_clock $launch_gate \
    $launch_leaf {*}[clock_of $capture]]
}

foreach row $hold_rows {
  puts $out [join [list hold {*}[lmap item $row {plain $item}]] \t]
}
foreach row $repair_rows {
  puts $out [join [list repair {*}[lmap item $row {plain $item}]] \t]
}

# final slack of the scan inputs, then clock arrivals without derates
set slacks [dict create]
foreach row $hop_rows {
  set pin [lindex $row 2]
  dict set slacks $pin [get_property [get_pins $pin] slack_min]
}
unset_timing_derate
set arrivals [dict create]
dict for {pin unused} $clock_pins {
  dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
}
foreach row $hop_rows {
  lassign $row launch capture scan
  set launch_arrival -
  if {[dict exists $arrivals $launch]} {
    set launch_arrival [dict get $arrivals $launch]
  }
  puts $out [join [list hop {*}[lmap item $row {plain $item}] $launch_arrival [dict get $arrivals $capture] \
    [dict get $slacks $scan]] \t]
}
dict for {pin arrival} $arrivals {
  puts $out "arrival\t[plain $pin]\t$arrival"
}
close $out

# pins for the database before hold repair
set listing [open $work/pins.txt w]
dict for {pin unused} $slack_pins {
  puts $listing [list slack $pin]
}
dict for {pin unused} $clock_pins {
  puts $listing [list clock $pin]
}
close $listing
puts "inserted cells: [llength $hold_cells] hold cells, [llength $repair_cells] repair buffers,\
  [llength $hop_rows] scan hops"
