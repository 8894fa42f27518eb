# Worst slack of one corner on DB with the parasitics that RC names: "platform" (setRC.tcl and the global-route
# estimate), "fitted" (wire_rc.tcl and the same estimate) or "extraction" (SPEF, read at the corner's scale).
# One corner per session, because with two corners loaded the fit clock's latency mixes them.
source flow/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

switch $::env(RC) {
  platform {
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
  }
  fitted {
    if {[info exists ::env(WIRE_RC)]} {
      source $::env(WIRE_RC)
    } else {
      source flow/$::env(DESIGN)/wire_rc.tcl
    }
    estimate_parasitics -global_routing
  }
  extraction {
    read_spef -corner $corner $::env(SPEF)
  }
  default {
    error "RC must be platform, fitted or extraction"
  }
}

if {$corner eq "slow"} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_checks -path_delay max -group_path_count 5 -format end
} else {
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay min -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -violators

# endpoint slacks for comparing one parasitic source with another
if {[info exists ::env(SLACK_FILE)]} {
  set min_max [expr {$corner eq "slow" ? "max" : "min"}]
  set slack_file [open $::env(SLACK_FILE) w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    puts $slack_file "[get_full_name $pin] [get_property $pin slack_$min_max]"
  }
  close $slack_file
}
