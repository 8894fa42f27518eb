# Hold repair after the tree, in a session of the fast corner alone. With both corners loaded, the fit clock's
# latency up to the fit gate takes the slow corner's delays at the fast corner too, which read fit_clk hold about
# 0.4 ns worse than sign-off and drew over a thousand needless delay cells into the fit domain.
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
define_corners fast
foreach lib $lib_files(fast) {
  read_liberty -corner fast $lib
}
read_db $build/4_1_cts.odb
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
estimate_parasitics -placement

# scan_enable is left free, so that the shift paths into the scan inputs are repaired too
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

global_connect
write_db $build/4_cts.odb
