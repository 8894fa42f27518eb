source flow/open.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
set_propagated_clock [all_clocks]

# Decoupling cells go into every gap of four sites or more and plain fill into the rest, once and before detailed
# routing, so that the router sees them.
filler_placement $decap_fill_cells
check_placement -verbose

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# antennas left on the detailed routes get diodes, with the fill and decoupling cells under them lifted
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  set fill_record [fill_lift]
  repair_antennas_with_trees $antenna_cell -ratio_margin 10
  fill_restore $fill_record $filler_cells
  detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr rounds
}
check_antennas -report_file $build/5_2_antennas.rpt

global_connect
write_db $build/5_route.odb
