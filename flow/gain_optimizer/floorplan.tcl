set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# starting utilization in the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros by query
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set bank0 [find_macro *u_stats_banks.u_bank0.*]
set bank1 [find_macro *u_stats_banks.u_bank1.*]
set bank2 [find_macro *u_stats_banks.u_bank2.*]
set bank3 [find_macro *u_stats_banks.u_bank3.*]
set depth0 [find_macro *u_gain_tables.u_depth0.*]
set depth1 [find_macro *u_gain_tables.u_depth1.*]
set lateral0 [find_macro *u_gain_tables.u_lateral0.*]
set lateral1 [find_macro *u_gain_tables.u_lateral1.*]

set wide_width [expr {double([[$bank0 getMaster] getWidth]) / $dbu}]
set narrow_width [expr {double([[$lateral0 getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$bank0 getMaster] getHeight]) / $dbu}]

# Every macro has its pins on its lower edge in R0. North macros stay R0 and south macros are mirrored (MX), so
# that each pair faces across its own channel and the rest face the street.
set north_y [expr {$core_y1 - $macro_height}]
set channel_north_y [expr {$north_y - $pair_channel - $macro_height}]
set channel_south_y [expr {$core_y0 + $macro_height + $pair_channel}]
place_at $bank0 $core_x0 $north_y R0
place_at $bank1 $core_x0 $channel_north_y MX
place_at $bank2 $core_x0 $channel_south_y R0
place_at $bank3 $core_x0 $core_y0 MX

# one site of slack, because place_macro moves a macro by up to a track to align its pins
set lateral_x [snap_down [expr {$core_x1 - $narrow_width - $site_width}] $site_width]
set depth_x [snap_down [expr {$lateral_x - $macro_gap - $wide_width}] $site_width]
place_at $depth0 $depth_x $north_y R0
place_at $depth1 $depth_x $core_y0 MX
place_at $lateral0 $lateral_x $north_y R0
place_at $lateral1 $lateral_x $core_y0 MX

set street_x0 [expr {$core_x0 + $wide_width + $macro_halo}]
set street_x1 [expr {$depth_x - $macro_halo}]
if {$street_x1 - $street_x0 < 100.0} {
  error "floorplan: only [expr {$street_x1 - $street_x0}] um between the statistics and depth banks"
}

# keep-out around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set west_pins [concat [port_names {s_axis_tdata[*]}] \
  s_axis_tvalid {s_axis_tuser[0]} {s_axis_tuser[1]} {s_axis_tuser[2]} s_axis_tlast]
set east_pins [concat [port_names {m_axis_tdata[*]}] \
  m_axis_tvalid {m_axis_tuser[0]} {m_axis_tuser[1]} {m_axis_tuser[2]} m_axis_tlast]
set south_pins [concat [port_names {scan_in[*]}] \
  test_mode scan_enable core_clk scan_clk rst_n [port_names {scan_out[*]}]]

# The stream pins take the middle of the street on their edges, and the south pins sit in the gap between the
# south-west pair and the south depth bank, as close to the centre of the die as the gap allows.
set pin_pitch 6.0
set street_mid [expr {($channel_north_y + $channel_south_y + $macro_height) / 2.0}]
set west_span [expr {[llength $west_pins] * $pin_pitch / 2.0}]
set east_span [expr {[llength $east_pins] * $pin_pitch / 2.0}]
set south_span [expr {[llength $south_pins] * $pin_pitch / 2.0}]
set south_mid [expr {min(max($die_width / 2.0, $street_x0 + $south_span), $street_x1 - $south_span)}]
set_io_pin_constraint -region left:[expr {$street_mid - $west_span}]-[expr {$street_mid + $west_span}] \
  -pin_names $west_pins -group -order
set_io_pin_constraint -region right:[expr {$street_mid - $east_span}]-[expr {$street_mid + $east_span}] \
  -pin_names $east_pins -group -order
set_io_pin_constraint -region bottom:[expr {$south_mid - $south_span}]-[expr {$south_mid + $south_span}] \
  -pin_names $south_pins -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
