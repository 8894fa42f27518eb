# hand-off views of the final layout: the LEF abstract once, and the Liberty timing model of one corner per session,
# since with several corners loaded the fast view gets the slow corner's clock-to-output
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typical_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set corner_libs(slow) $lib_files(slow)
set corner_libs(fast) $lib_files(fast)
set corner_libs(typ) $typical_libs
set corner_names(slow) slow_1p08V_125C
set corner_names(fast) fast_1p32V_m40C
set corner_names(typ) typ_1p20V_25C

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
write_timing_model -library_name ${top_module}_$corner_names($corner) $views/${top_module}_$corner_names($corner).lib
