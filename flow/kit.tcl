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
