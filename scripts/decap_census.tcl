# Decoupling and fill cells of a final layout: count and area of each kind, their share of the free sites, and every
# run of plain fill four sites wide or more, which is a gap that holds no decoupling cell.
source flow/$::env(DESIGN)/setup.tcl
read_db $::env(DECAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site_width 0
set row_sites 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  incr row_sites [$row getSiteCount]
}
if {$row_sites == 0} {
  puts "FAIL decap_census: $::env(DECAP_DB) has no rows"
  exit 1
}

# fill-class cells by row, in site units
set kinds [dict create]
set by_row [dict create]
set fill_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    continue
  }
  set name [$master getName]
  set sites [expr {[$master getWidth] / $site_width}]
  dict incr kinds $name
  incr fill_sites $sites
  lassign [$inst getLocation] x y
  dict lappend by_row $y [list $x [expr {$x + [$master getWidth]}] [expr {$name in $decap_cells}]]
}
if {![dict size $kinds]} {
  puts "FAIL decap_census: no fill cells in $::env(DECAP_DB)"
  exit 1
}

set decap_sites 0
set decap_count 0
set decap_area 0.0
foreach {name count} [dict get $kinds] {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts [format "decap census: %-16s %7d cells %10.1f um2" $name $count $area]
  if {$name in $decap_cells} {
    incr decap_sites [expr {$count * [$master getWidth] / $site_width}]
    incr decap_count $count
    set decap_area [expr {$decap_area + $area}]
  }
}

# runs of abutting plain fill, each a gap left without a decoupling cell when it is four sites or more
set wide_runs 0
set wide_sites 0
dict for {y spans} $by_row {
  set run_start ""
  set run_end ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 decap
    if {!$decap && $run_end ne "" && $x0 == $run_end} {
      set run_end $x1
      continue
    }
    if {$run_end ne "" && ($run_end - $run_start) / $site_width >= 4} {
      incr wide_runs
      incr wide_sites [expr {($run_end - $run_start) / $site_width}]
    }
    if {$decap} {
      set run_start ""
      set run_end ""
    } else {
      set run_start $x0
      set run_end $x1
    }
  }
  if {$run_end ne "" && ($run_end - $run_start) / $site_width >= 4} {
    incr wide_runs
    incr wide_sites [expr {($run_end - $run_start) / $site_width}]
  }
}
puts [format "decap census: decoupling cells %d, %.1f um2, %.1f%% of %d free sites (%.1f%% of all row sites)" \
  $decap_count $decap_area [expr {100.0 * $decap_sites / $fill_sites}] $fill_sites [expr {100.0 * $decap_sites / $row_sites}]]
puts "decap census: $wide_runs runs of plain fill four sites or wider, $wide_sites sites in all"
