# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The vertical TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the SoC.
set strap_width 4.0
set strap_pitch 60.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Horizontal Metal5 straps cross the macros' upright Metal4 supply pins. With a 20 um pitch each net meets both
# the periphery supply (VDD!, lower third) and the array supply (VDDARRAY!, upper two thirds) of every macro.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
