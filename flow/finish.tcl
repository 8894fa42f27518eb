source flow/open.tcl
set finish_in [expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "5_8_eco_final"}]
read_db $build/$finish_in.odb
source flow/kit.tcl

# Metal fill for the density rules on every layer but TopMetal2, which the SoC keeps for its own straps: the fill
# rules are a run-time copy of the kit's without that layer. A metal-only change fills again only the layers that
# it routes on (FILL_LAYERS), and any other layer keeps the fill that it has.
set fill_layers [expr {[info exists ::env(FILL_LAYERS)] ? $::env(FILL_LAYERS) : ""}]
exec python3 -c {import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; \
  keep = sys.argv[3].split(); rules["layers"] = {name: layer for name, layer in rules["layers"].items() \
  if name in keep or not keep}; json.dump(rules, open(sys.argv[2], "w"), indent=2)} $platform_dir/fill.json \
  $build/6_fill.json $fill_layers
density_fill -rules $build/6_fill.json

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build/6_final.v

# parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $cap_scale($corner) PF/" $build/6_final.spef > $build/6_final_$corner.spef
}

# Timing is reported by flow/final_report.tcl, one corner a session, since the fit clock's latency mixes corners in a
# session of two.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/6_final.sdc

# GDS from the DEF, merged with the cells' and macros' own layouts
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $build/6_final.lyt --lef-files {*}$lef_files --reference-dir $build --map-files $platform_dir/sg13g2.map
set gds_files [concat $platform_dir/gds/sg13g2_stdcell.gds [lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]]
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$top_module -rd in_def=$build/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt \
  -rd layer_map=$platform_dir/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
