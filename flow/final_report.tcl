# Timing of the final layout in one mode and corner, on the finish stage's extraction. One corner per session, as in
# the ECO rounds, because with two loaded the generated fit clock's latency mixes them.
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $build/6_final.odb
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
read_spef -corner $corner $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]

puts "final report: $mode mode at the $corner corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
