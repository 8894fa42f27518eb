# Reroute stage on the routed database: routes again each net that flow/split_nets.py found to fall apart in the
# flow's extraction of SPLIT_IN (the list in SPLIT_NETS), and changes no cell. Run r22's detailed route left one such
# net, a spare cluster's tie net whose Via2 branch met the middle of a Metal3 segment: DRC and LVS joined its shapes,
# but the extraction, and sign-off's with it, gave the net two pieces.
source flow/$::env(DESIGN)/setup.tcl
source flow/repair.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set stage $::env(SPLIT_OUT)

# a corner for the antenna repair's cells; nothing here is timed
define_corners slow
foreach lib $lib_files(slow) {
  read_liberty -corner slow $lib
}
read_db $build/$::env(SPLIT_IN).odb
source flow/kit.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set names {}
set list [open $::env(SPLIT_NETS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $list
puts "split nets: [llength $names] to route again"
if {[llength $names] == 0} {
  puts "split nets: none, the input database is the result"
  file copy -force $build/$::env(SPLIT_IN).odb $build/$stage.odb
  exit
}

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: split nets: no net $name in $::env(SPLIT_IN)"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "split nets: $name"
}
global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt
detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  set fill_record [fill_lift]
  repair_antennas_with_trees $antenna_cell -ratio_margin 10
  fill_restore $fill_record $filler_cells
  detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr rounds
}
check_antennas -report_file $build/${stage}_antennas.rpt
global_connect
write_db $build/$stage.odb
