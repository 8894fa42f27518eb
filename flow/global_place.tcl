source flow/open.tcl
read_db $build/2_floorplan.odb

# a constraint that names nothing stops the flow
sta::redirect_string_begin
read_sdc $func_sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {not found} $messages]} {
  error "global placement: $func_sdc names objects that do not exist"
}
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
set_dont_use $place_dont_use

global_placement -density $place_density {*}$global_place_options
source flow/macro_registers.tcl

# spare flip-flops and their clock gates join the scan chains and the reset tree; the spare gates come after the tie
# split, with tie cells of their own
set spare_part flops
source flow/spares.tcl
source flow/scan_stitch.tcl

source flow/tie_split.tcl
set spare_part gates
source flow/spares.tcl

# port buffers, planned trees and electrical repair
# The scan controls are freed from their case analysis here, because repair leaves constant nets unbuffered.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
source flow/signal_trees.tcl
source flow/net_trees.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_enable}]
detailed_placement
check_placement -verbose

# flow checks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {$unconstrained ne ""} {
  puts $unconstrained
  error "global placement: the constraints leave endpoints unconstrained"
}
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $build/3_1_place_gp.odb
