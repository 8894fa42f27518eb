# ECO round on the routed database, in the mode and corner that ECO_MODE and ECO_CORNER name. Timing is read on the
# flow's own extraction of the detailed routes (ECO_SPEF, from flow/extract.tcl). The round repairs what the
# global-route estimate missed, legalises only the new and resized cells, and routes again only the nets whose pins
# were added, moved or changed.
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/eco.tcl
source flow/repair.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set stage $::env(ECO_OUT)

# One corner per session, because with two corners loaded the generated fit clock's latency mixes them, and fit_clk
# paths then read up to 0.8 ns better than in sign-off's sessions of one corner each.
define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}

read_db $build/$::env(ECO_IN).odb
source flow/kit.tcl
source flow/$::env(DESIGN)/wire_rc.tcl
# The extraction is read before the SDC, because the port delays count from the register at the mean clock
# arrival, which the SDC picks as it is read; on unextracted wires it picked one 0.16 ns late at fast in run r08.
read_spef -corner $corner $build/$::env(ECO_SPEF)_$corner.spef
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
set_dont_use [concat $place_dont_use $banned_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_worst_slack -max
report_worst_slack -min
report_tns

# A net is routed again when any of its pins was added, removed, moved or changed master.
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set before_nets [net_signatures]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set fill_record [fill_lift]
global_route -start_incremental

if {[info exists ::env(ECO_FINAL)]} {
  # The last check of setup, after the hold rounds, sizes cells only. A new buffer is timed on an estimate until it
  # is routed, and in run r11 the fanout buffers that the last setup round put on the reset tree missed recovery by
  # 0.03 ns once routed.
  repair_timing -setup -setup_margin $eco_final_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_iterations $repair_iterations -max_utilization $max_utilization
} elseif {$corner eq "slow"} {
  if {$mode eq "func"} {
    # Port registers far ahead of their clock's mean arrival are held back by buffers on their clock pins, since the
    # port budgets count from the mean, and clock pins far from their leaf buffer get one of their own.
    source flow/port_clock.tcl
    source flow/clock_slew.tcl
  }

  # slew, capacitance and fanout, then setup; repair leaves constant nets alone, so the scan controls are free
  unset_case_analysis [get_ports {test_mode scan_enable}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
  source flow/fanout_split.tcl
  source flow/extracted_electrical.tcl
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {test_mode scan_enable}]
  repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $repair_iterations \
    -max_utilization $max_utilization
} else {
  # Hold, with the shift paths into the scan inputs in view in the functional mode too. Slew is not repaired again
  # after it, because repair_design then stops on nets whose global routes the round has not rebuilt (RSZ-0074).
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_enable]
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_enable]
  }
}

# Only new and resized cells move during legalisation. A resized cell that was fixed (a register at a macro pin) is
# freed for it and fixed again after.
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    lassign [dict get $before_insts $name] master status
    if {$master eq [[$inst getMaster] getName]} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {$status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $freed] fixed cells resized and legalised again"
check_placement -verbose

set after_nets [net_signatures]
set rerouted 0
dict for {name pins} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
if {$rerouted == 0} {
  # No cell, pin or connection changed, so the round's result is its input database as read, fillers and routes
  # included; in run r08 two such rounds routed again anyway, 10 to 12 minutes each.
  puts "eco: nothing changed, the input database is the result"
  file copy -force $build/$::env(ECO_IN).odb $build/$stage.odb
  exit
}
global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt

fill_restore $fill_record $filler_cells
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
