# The kit's wire RC and extraction rules, or those of the kit update (KIT_UPDATE, written by eco/kit_update.py),
# whose banned cells then join the cells that repair must not use.
if {[info exists ::env(KIT_UPDATE)]} {
  set rc_file $::env(KIT_UPDATE)/setRC.tcl
  set rcx_rules $::env(KIT_UPDATE)/rcx_patterns.rules
  set banned_file [open $::env(KIT_UPDATE)/banned_cells.txt]
  set banned_cells [lsearch -all -inline -not -regexp [split [read $banned_file] \n] {^(#|\s*$)}]
  close $banned_file
} else {
  set rc_file $platform_dir/setRC.tcl
  set rcx_rules $platform_dir/rcx_patterns.rules
  set banned_cells {}
}

# Sign-off times the slow corner with 12% more wire capacitance than nominal extraction and the fast corner with 12%
# less, so the ECO rounds read their parasitics at the same scale.
set cap_scale(slow) 1.12
set cap_scale(fast) 0.88

# The kit update's raise of wire capacitance over the installed kit, per layer and for the placement wire RC, read
# from the two RC files. The calibrated wire RC (flow/gain_optimizer/wire_rc.tcl) is multiplied by it.
proc rc_capacitances {file_name} {
  set capacitances [dict create]
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    set words [regexp -inline -all {\S+} $line]
    set capacitance [lsearch -exact $words -capacitance]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc} || $capacitance < 0} {
      continue
    }
    set key [lindex $words [expr {[lsearch -exact $words -layer] + 1}]]
    foreach kind {signal clock} {
      if {"-$kind" in $words} {
        set key $kind
      }
    }
    dict set capacitances $key [lindex $words [expr {$capacitance + 1}]]
  }
  close $file
  return $capacitances
}
set installed_caps [rc_capacitances $platform_dir/setRC.tcl]
set kit_caps [rc_capacitances $rc_file]
foreach key {Metal1 Metal2 Metal3 Metal4 Metal5 signal clock} {
  if {![dict exists $installed_caps $key] || ![dict exists $kit_caps $key]} {
    error "kit: no wire capacitance of $key in $platform_dir/setRC.tcl or $rc_file"
  }
  set kit_cap($key) [expr {[dict get $kit_caps $key] / [dict get $installed_caps $key]}]
}
