# The global-route estimate of GRT_DB is written to SPEF once with the layer RC of RC_FILE, then once per routing
# layer with unit capacitance on that layer alone and unit resistance on the via below it. Each of those files then
# gives every net's estimated wire length on one layer and its via count on one cut layer.
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

define_corners slow
foreach lib $lib_files(slow) {
  read_liberty -corner slow $lib
}
read_db $::env(GRT_DB)
source flow/kit.tcl

# estimate with the given layer RC
source $::env(RC_FILE)
estimate_parasitics -global_routing -spef_file $build/estimate_base.spef

# The layer and via values can't be zero, so the unused ones get 1e-12, which is far below the resolution of the
# SPEF that is written.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set vias {Via1 Via2 Via3 Via4 TopVia1 {}}
foreach layer $layers via $vias {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-12 -capacitance 1e-12
  }
  foreach other [lrange $vias 0 end-1] {
    set_layer_rc -via $other -resistance 1e-12
  }
  set_layer_rc -layer $layer -resistance 1e-12 -capacitance 1e-3
  if {$via ne {}} {
    set_layer_rc -via $via -resistance 1.0
  }
  estimate_parasitics -global_routing -spef_file $build/estimate_$layer.spef
}

# placement estimate with unit wire RC, which gives every net's Steiner length
set_wire_rc -signal -resistance 1e-12 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-12 -capacitance 1e-3
estimate_parasitics -placement -spef_file $build/estimate_placement.spef
