source flow/open.tcl
read_db $build/3_place.odb
read_sdc $func_sdc
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
set_dont_use $place_dont_use

source flow/$::env(DESIGN)/clock.tcl
source flow/clock_gates.tcl
source flow/clock_fanout.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
report_clock_skew

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners
# scan_enable is left free for hold repair, so that the shift paths into the scan inputs are repaired too.
repair_timing -setup -setup_margin $setup_margin -max_iterations $repair_iterations -max_utilization $max_utilization
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_enable]

# Delay cells from hold repair are slow to switch, so slew and fanout are repaired once more, with the scan
# controls free because repair leaves constant nets alone.
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_enable}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/4_cts.odb
