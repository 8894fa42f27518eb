source flow/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

# Repair may resize a register fixed at a macro pin into its fixed neighbour, so the fixed registers join
# legalisation and are fixed again after it.
proc legalize {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
  }
}

# The maze router can stop on a clock net that keeps the tree's non-default rule (GRT-0183, heap underflow). The
# stage then runs again with the rule taken off each net that it stopped on, as listed in plain_clock_nets.
if {[info exists ::env(PLAIN_CLOCK_NETS)] && [file exists $::env(PLAIN_CLOCK_NETS)]} {
  set file [open $::env(PLAIN_CLOCK_NETS)]
  foreach name [lsearch -all -inline -not -exact [split [read $file] \n] {}] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "global route: no clock net $name"
    }
    $net setNonDefaultRule NULL
    puts "global route: $name routed without its non-default rule"
  }
  close $file
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on routed wires
# The scan controls are free during repair, since repair leaves constant nets alone and hold repair must see the
# shift paths into the scan inputs.
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_enable}]
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
# Hold is left to the hold rounds after detailed routing, which time the fast corner alone (see flow/cts_hold.tcl).
repair_timing -setup -setup_margin $setup_margin -max_iterations $repair_iterations -max_utilization $max_utilization
if {[llength [buffer_chain_links]] > 0} {
  global_route -start_incremental
  remove_buffer_chains
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The estimator records each net that an edit touches after its first estimate (a diode or jumper of the antenna
# repair, say), and a repair refuses to start while that record holds a net (EST-0104, inconsistent parasitics
# state). estimate_parasitics -global_routing rebuilds every net's parasitics from the routes but keeps the record;
# -placement clears it. So both run in turn before the repair that follows the antenna repair.
proc estimate_global_route_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# antennas, then the last electrical repair
# Diodes add load and jumpers lengthen nets, so electrical repair comes after them. It keeps a margin because the
# extraction of the detailed routes read up to 11% more slew and capacitance than this estimate in run r11.
proc electrical_violations {when} {
  puts "electrical violations $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
    capacitance, [sta::max_fanout_violation_count] fanout"
}

repair_antennas_with_trees $antenna_cell -iterations 5 -ratio_margin 30
estimate_global_route_parasitics
electrical_violations "after antenna repair"
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_enable}]
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_antennas.rpt
estimate_parasitics -global_routing
electrical_violations "after electrical repair"

# The buffers split nets into new routes, and the few of those over the antenna ratio get diodes without another
# electrical repair.
if {[check_antennas]} {
  repair_antennas_with_trees $antenna_cell -iterations 5 -ratio_margin 30
}
estimate_parasitics -global_routing
electrical_violations "at the end of global route"
check_placement -verbose
check_antennas -report_file $build/5_1_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/5_1_grt.odb
