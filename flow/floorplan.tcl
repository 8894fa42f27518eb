source flow/open.tcl

# netlist
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top_module
read_sdc $func_sdc
set_dont_use $place_dont_use

# buffers from mapping are rebuilt by repair after placement
remove_buffers

# scan flip-flops before the grid, since scan_replace fails once the grid exists
scan_replace

source flow/$::env(DESIGN)/floorplan.tcl

report_design_area
write_db $build/2_1_floorplan.odb
