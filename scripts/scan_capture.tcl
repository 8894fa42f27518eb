# usage: CAPTURE_BUILD=folder CAPTURE_CORNER=corner [CAPTURE_SDC=file] openroad -no_init -exit scripts/scan_capture.tcl
source flow/gain_optimizer/setup.tcl
set build $::env(CAPTURE_BUILD)
set corner $::env(CAPTURE_CORNER)
set sdc constraints/gain_optimizer.capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
  set sdc $::env(CAPTURE_SDC)
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
foreach file [list $build/6_final.odb $build/6_final_$corner.spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL scan_capture: $file not found"
    exit 1
  }
}

# final layout at one corner
define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $build/6_final.odb
source flow/kit.tcl
source flow/gain_optimizer/wire_rc.tcl
read_spef -corner $corner $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "scan capture: $corner corner, $sdc"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min
report_checks -path_delay max

# functional inputs
# The scan input of a flip-flop keeps its hold check with scan_enable low, because the cell's hold arc has no
# condition, so the shift paths are timed here too. The D pins alone are the capture paths. A D pin that a tie cell
# drives has no path to time.
set data_pins 0
set tied 0
set timed 0
set worst_setup 1e30
set worst_hold 1e30
set failed 0
foreach register [all_registers -edge_triggered -cells] {
  set pin [get_pins -quiet [get_full_name $register]/D]
  if {$pin eq ""} continue
  incr data_pins
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6} {
    incr timed
    set worst_setup [expr {min($worst_setup, $setup)}]
    if {$hold < $worst_hold} {
      set worst_hold $hold
      set worst_hold_pin $pin
    }
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver ne "" && [lsearch -exact {sg13g2_tiehi sg13g2_tielo} [get_property [get_cells -of_objects $driver] ref_name]] >= 0} {
    incr tied
    continue
  }
  puts "FAIL scan_capture: [get_full_name $pin] not timed by scan_clk"
  set failed 1
}
if {$timed == 0} {
  puts "FAIL scan_capture: no flip-flop D pin timed by scan_clk"
  set failed 1
} else {
  puts [format "capture paths: %d flip-flop D pins, %d timed, %d tied, worst setup %.3f ns, worst hold %.3f ns" \
    $data_pins $timed $tied $worst_setup $worst_hold]
  report_checks -path_delay min -to $worst_hold_pin
}

# verdict
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "every endpoint: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
if {$setup < 0} {
  puts [format "FAIL scan_capture: setup %.3f ns at %s" $setup $corner]
  set failed 1
}
if {$hold < 0} {
  puts [format "FAIL scan_capture: hold %.3f ns at %s" $hold $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS scan_capture: $corner"
