read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set reach [expr {300.0 * [$block getDbUnitsPerMicron]}]

# the output stage's extent, from its logic cells' centres
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set clusters [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [list $inst $x $y]
  } elseif {[string match u_output_stage.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
}
if {$x0 == Inf} {
  error "spare reach bad: no cell of u_output_stage"
}

# every cluster whose site is within reach of that extent destroyed, with the nets left without pins
set destroyed {}
dict for {cluster cells} $clusters {
  set x_sum 0.0
  set y_sum 0.0
  foreach cell $cells {
    set x_sum [expr {$x_sum + [lindex $cell 1]}]
    set y_sum [expr {$y_sum + [lindex $cell 2]}]
  }
  set x [expr {$x_sum / [llength $cells]}]
  set y [expr {$y_sum / [llength $cells]}]
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  if {hypot($dx, $dy) > $reach} {
    continue
  }
  set nets {}
  foreach cell $cells {
    set inst [lindex $cell 0]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] ne "NULL"} {
        $net setDoNotTouch 0
        lappend nets $net
      }
    }
  }
  foreach cell $cells {
    odb::dbInst_destroy [lindex $cell 0]
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend destroyed $cluster
}
puts "spare reach bad: destroyed [llength $destroyed] clusters near u_output_stage: $destroyed"

write_db $::env(SPARE_BAD_DB)
