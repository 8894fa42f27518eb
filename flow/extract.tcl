# Parasitics of the routed database from the kit's extraction rules, in a session of their own, because extraction
# reorders the wires in the database and the detailed router can't read them back (DRT-1010) in a later ECO round.
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# the report is of the slow corner alone, as the fit clock's latency mixes corners in a session of two
define_corners slow
foreach lib $lib_files(slow) {
  read_liberty -corner slow $lib
}
read_db $build/$::env(EXTRACT_IN).odb
source flow/kit.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$::env(EXTRACT_OUT).spef
foreach corner {slow fast} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $cap_scale($corner) PF/" $build/$::env(EXTRACT_OUT).spef \
    > $build/$::env(EXTRACT_OUT)_$corner.spef
}
read_spef -corner slow $build/$::env(EXTRACT_OUT)_slow.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
