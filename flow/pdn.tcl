source flow/open.tcl
read_db $build/2_1_floorplan.odb

source flow/$::env(DESIGN)/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
