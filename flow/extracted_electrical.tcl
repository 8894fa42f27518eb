# Electrical repair on the extraction, after repair_design in a setup round at the slow corner. repair_design sizes
# and buffers on its own wire estimate (EST-0027: a routed database has no estimated parasitics), and in run r17's
# kit-update ECO it left one register output, u_stats_banks.read_register[13] Q (sg13g2_sdfrbpq_2, the largest
# drive), over its capacitance limit in every round, 612.7 fF against 600 on the flow's extraction before the first
# round and 610.8 fF in sign-off at the end. Here every driver whose net the round's timing view (the extraction, or
# the estimate of a net that the round has changed) reads within eco_extracted_margin percent of its capacitance
# limit, or of the slew limit of any pin on it, first takes the next larger drive of its cell, and a driver that
# still reads so then gets a buffer of eco_extracted_buffer beside it that takes all of its loads, so that it sees
# only a short wire. Ports, planned trees (dont_touch) and clock, supply and constant nets are left alone and named.

# every capacitance and slew check of the design, one line each, capacitance in fF and slew in ps
proc extracted_electrical_rows {} {
  sta::redirect_string_begin
  set_cmd_units -capacitance fF -time ps
  report_check_types -max_capacitance -max_slew -max_count 100000000 -no_line_splits
  set_cmd_units -capacitance pF -time ns
  set report [sta::redirect_string_end]
  set rows {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Cap|Slew)\s+Slack$} $line]} {
      continue
    }
    if {$line in {"max capacitance" "max slew"}} {
      set section $line
      continue
    }
    if {$section eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line \
        match pin limit value slack status]} {
      error "extracted electrical: unparsed line in report_check_types: $line"
    }
    lappend rows [list $section $pin $limit $value]
  }
  if {$section ne "max capacitance"} {
    error "extracted electrical: report_check_types gave no capacitance section"
  }
  return $rows
}

# the signal nets to repair, name -> {net reason}; ports and nets that are not to be touched are named and skipped
proc extracted_electrical_nets {} {
  global eco_extracted_margin
  set nets [dict create]
  foreach row [extracted_electrical_rows] {
    lassign $row section pin limit value
    if {$value <= $limit * (1.0 - $eco_extracted_margin / 100.0)} {
      continue
    }
    set reason "$section $value of $limit at $pin"
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      puts "extracted electrical: $reason left alone: a port"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    set name [$net getName]
    if {[dict exists $nets $name]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      puts "extracted electrical: $name ($reason) left alone: [$net getSigType], dont_touch [$net isDoNotTouch],\
        [llength [$net getBTerms]] ports, [expr {$driver eq "" ? "no driver" : "driver [[$driver getInst] getName]"}]"
      continue
    }
    dict set nets $name [list $net $driver $reason]
  }
  return $nets
}

# the next larger drive of a cell (same name up to the drive number), neither dont_use nor banned, or ""
proc extracted_larger_master {master} {
  global place_dont_use banned_cells
  if {![regexp {^(.*)_([0-9]+)$} $master match base drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.*)_([0-9]+)$} $name match candidate_base candidate_drive] || $candidate_base ne $base ||
          $candidate_drive <= $drive || ($best ne "" && $candidate_drive >= $best_drive)} {
        continue
      }
      set allowed 1
      foreach pattern [concat $place_dont_use $banned_cells] {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        set best $candidate
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}

set extracted_resized 0
set nets [extracted_electrical_nets]
dict for {name entry} $nets {
  lassign $entry net driver reason
  set inst [$driver getInst]
  set larger [extracted_larger_master [[$inst getMaster] getName]]
  if {$larger ne "" && ![$inst isDoNotTouch]} {
    puts "extracted electrical: $name ($reason), [$inst getName] [[$inst getMaster] getName] -> [$larger getName]"
    $inst swapMaster $larger
    incr extracted_resized
  }
}
if {$extracted_resized > 0} {
  set nets [extracted_electrical_nets]
}
set extracted_buffers 0
dict for {name entry} $nets {
  lassign $entry net driver reason
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [$driver getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $eco_extracted_buffer -load_pins [get_pins $loads] -location $location \
    -buffer_name extracted_[incr extracted_buffers] -net_name extracted_[set extracted_buffers]_net]
  puts "extracted electrical: $name ($reason), [llength $loads] loads behind [get_full_name $buffer]"
}
puts "extracted electrical: $extracted_resized drivers resized, $extracted_buffers buffers"
