# Spare cells for later metal-only changes, in clusters on a grid over the standard-cell area. Sourced twice during
# global placement: with spare_part flops after the macro registers are fixed and before scan stitching, so that the
# chains and the planned reset tree take the spare flip-flops, and with spare_part gates after the tie split, which
# rewires every tie cell and so must not meet the dont_touch spare gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# The cluster sites are fixed in the first part and read again in the second from the listing it writes.
set spare_sites_file $build/spare_sites.txt

if {$spare_part eq "flops"} {
  # Logic cells at their global placement, and the macros with their halo and a clearance as keep-outs. The registers
  # fixed at the macro pins fill the rows along the halo, and a cluster placed among them pushed the channel logic
  # away (a trial at the halo edge lost 0.4 ns of setup at the east end of a pair channel).
  set keepouts {}
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # buffer_ports puts a buffer beside every signal pin after the sites are chosen, so each pin counts as a logic cell
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  proc in_keepout {x y} {
    # a point on a halo's edge is outside it
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return 1
      }
    }
    return 0
  }
  set reach [expr {$spare_reach * $dbu}]

  # Candidate sites: a grid with every other row shifted by half a column, whose row pitch is the largest at which
  # the grid reaches every point of an open area, a point that falls on a macro moved to the nearest edge of its
  # keep-out, and a row along the middle of each channel between the two macros of a statistics pair.
  set core [$block getCoreArea]
  set columns [expr {max(1, round(double([$core dx]) / ($spare_pitch * $dbu)))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set row_pitch [expr {$reach + sqrt(max(0.0, $reach * $reach - $step_x * $step_x / 4))}]
  set rows [expr {max(1, int(ceil(double([$core dy]) / $row_pitch)))}]
  set step_y [expr {double([$core dy]) / $rows}]
  set candidates {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + ($row % 2 ? 0.0 : 0.5)) * $step_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
      set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
          lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
      }
      if {![in_keepout $x $y] && $x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]} {
        lappend candidates [list $x $y]
      }
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach low $macros {
    foreach high $macros {
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {$gap <= 0 || $gap > 2 * $pair_channel * $dbu || [$low xMin] != [$high xMin] || [$low xMax] != [$high xMax]} {
        continue
      }
      set y [expr {([$high yMin] + [$low yMax]) / 2}]
      for {set column 0} {$column < 2 * $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x / 2)}]
        if {$x > [$low xMin] && $x < [$low xMax]} {
          lappend candidates [list $x $y]
        }
      }
    }
  }

  # The logic cells that each candidate reaches, counted in bins of 5 um whose farthest corner must be in reach.
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
  }
  proc reaches {u v key} {
    lassign $key i j
    set dx [expr {max(abs($i * $::bin - $u), abs(($i + 1) * $::bin - $u))}]
    set dy [expr {max(abs($j * $::bin - $v), abs(($j + 1) * $::bin - $v))}]
    return [expr {hypot($dx, $dy) <= $::reach}]
  }
  set covers {}
  foreach candidate $candidates {
    lassign $candidate u v
    set reached {}
    dict for {key count} $bins {
      if {[reaches $u $v $key]} {
        lappend reached $key
      }
    }
    lappend covers $reached
  }

  set all_covers $covers

  # Greedy cover: the candidate that reaches the most logic cells not yet reached is taken, until none adds any.
  set sites {}
  set reached_bins [dict create]
  while {1} {
    set best -1
    set best_gain 0
    set index 0
    foreach reached $covers {
      set gain 0
      foreach key $reached {
        if {![dict exists $reached_bins $key]} {
          incr gain [dict get $bins $key]
        }
      }
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if {$best < 0} {
      break
    }
    lappend sites [lindex $candidates $best]
    foreach key [lindex $covers $best] {
      dict set reached_bins $key 1
    }
    lset covers $best {}
  }

  # A site whose logic cells the other sites reach too is dropped, those reaching the fewest first.
  set taken [lmap site $sites {lsearch -exact $candidates $site}]
  set order [lsort -integer -index 1 [lmap index $taken {list $index [llength [lindex $all_covers $index]]}]]
  set counted [dict create]
  foreach index $taken {
    foreach key [lindex $all_covers $index] {
      dict incr counted $key
    }
  }
  foreach item $order {
    set index [lindex $item 0]
    set needed 0
    foreach key [lindex $all_covers $index] {
      if {[dict get $counted $key] == 1} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach key [lindex $all_covers $index] {
        dict incr counted $key -1
      }
      set position [lsearch -exact $sites [lindex $candidates $index]]
      set sites [lreplace $sites $position $position]
    }
  }
  set from_grid [llength $sites]

  # Where bins are left that no candidate reaches, a site is added at the point of a 25 um lattice around the first
  # of them that reaches the most of them, off any macro.
  set added 0
  while {1} {
    set open_bins {}
    dict for {key count} $bins {
      if {![dict exists $reached_bins $key]} {
        lappend open_bins $key
      }
    }
    if {![llength $open_bins]} {
      break
    }
    lassign [lindex $open_bins 0] i j
    set best {}
    set best_gain 0
    set lattice [expr {25 * $dbu}]
    for {set dx -6} {$dx <= 6} {incr dx} {
      for {set dy -6} {$dy <= 6} {incr dy} {
        set x [expr {round(($i + 0.5) * $bin + $dx * $lattice)}]
        set y [expr {round(($j + 0.5) * $bin + $dy * $lattice)}]
        if {[in_keepout $x $y] || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
          continue
        }
        set gain 0
        foreach key $open_bins {
          if {[reaches $x $y $key]} {
            incr gain [dict get $bins $key]
          }
        }
        if {$gain > $best_gain} {
          set best [list $x $y]
          set best_gain $gain
        }
      }
    }
    if {![llength $best]} {
      error "spares: no site reaches the logic cells at [expr {$i * 5}] [expr {$j * 5}] um"
    }
    lappend sites $best
    incr added
    lassign $best x y
    foreach key $open_bins {
      if {[reaches $x $y $key]} {
        dict set reached_bins $key 1
      }
    }
    if {$added > 50} {
      error "spares: more than 50 sites added for reach"
    }
  }
  proc nearest_site {x y} {
    set least Inf
    foreach site $::sites {
      lassign $site u v
      set least [expr {min($least, hypot($u - $x, $v - $y))}]
    }
    return $least
  }
  set farthest 0.0
  foreach point $points {
    lassign $point x y
    set farthest [expr {max($farthest, [nearest_site $x $y])}]
  }

  # sites in rows from the south-west, named by their order
  set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
  set listing [open $spare_sites_file w]
  set index 0
  foreach site $sites {
    lassign $site x y
    puts $listing [format "spare_c%02d %d %d" $index $x $y]
    incr index
  }
  close $listing
  puts [format "spares: %d clusters, %d of %d candidates on a %d x %d grid of %.1f x %.1f um and its pair channels,\
    %d added for reach; farthest logic cell %.1f um from a cluster" [llength $sites] $from_grid [llength $candidates] \
    $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $added [expr {$farthest / $dbu}]]

  # clock domain of a register's clock pin: its net, or the clock input of the gate that drives it
  set core_root [[[$block findInst [lindex $scan_domains 1]] findITerm X] getNet]
  set fit_root [[[$block findInst [lindex $scan_domains 3]] findITerm GCLK] getNet]
  proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      if {$net eq $::core_root} {
        return core
      }
      if {$net eq $::fit_root} {
        return fit
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set clock [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
      if {$clock eq "NULL"} {
        break
      }
      set net [$clock getNet]
    }
    return ""
  }
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      set domain [clock_domain $clock]
      if {$domain ne ""} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $domain]
      }
    }
  }

  # the nets that the spare flip-flops and their gate hang on
  set tie_low_net ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
      set tie_low_net [[$inst findITerm [lindex $tie_low 1]] getNet]
      break
    }
  }
  if {$tie_low_net eq ""} {
    set tie [odb::dbInst_create $block [spare_master [lindex $tie_low 0]] spare_tie_low]
    set tie_low_net [odb::dbNet_create $block spare_tie_low_out]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_low_net
    lassign [lindex $sites 0] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  foreach {name net_name} [list test_enable $spare_test_enable reset $spare_reset] {
    set spare_net($name) [$block findNet $net_name]
    if {$spare_net($name) eq "NULL"} {
      error "spares: no net $net_name"
    }
  }

  # Each cluster's flip-flops sit behind the cluster's clock gate, on the free subtree of the domain that holds most
  # registers within reach, with its test enable on the design's. Its enable is held low by the cluster's first spare
  # flip-flop, which resets to 0 and loads 0 and so closes the gate for good after reset, and after any scan load
  # within one edge. An enable tied to a tie cell would be a constant in timing, which leaves the spare flip-flops
  # unclocked and their scan inputs and the ones after them unconstrained in the functional mode.
  set counts [dict create core 0 fit 0]
  foreach site $sites {
    lassign $site x y
    set near [dict create core 0 fit 0]
    foreach register $registers {
      lassign $register u v domain
      if {hypot($u - $x, $v - $y) <= $reach} {
        dict incr near $domain
      }
    }
    set domain [expr {[dict get $near fit] > [dict get $near core] ? "fit" : "core"}]
    dict incr counts $domain
    set name [format spare_c%02d [lsearch -exact $sites $site]]
    set gated [odb::dbNet_create $block ${name}_gclk]
    set first_q ""
    for {set k 0} {$k < $spare_flops} {incr k} {
      set flop [odb::dbInst_create $block [spare_master $spare_flop] ${name}_dff$k]
      set q [odb::dbNet_create $block ${name}_dff${k}_q]
      [$flop findITerm CLK] connect $gated
      [$flop findITerm D] connect $tie_low_net
      [$flop findITerm RESET_B] connect $spare_net(reset)
      [$flop findITerm Q] connect $q
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      if {$first_q eq ""} {
        set first_q $q
      }
    }
    set gate [odb::dbInst_create $block [spare_master $spare_clock_gate] ${name}_gate]
    [$gate findITerm CLK] connect [expr {$domain eq "fit" ? $fit_root : $core_root}]
    [$gate findITerm GATE] connect $first_q
    [$gate findITerm SCE] connect $spare_net(test_enable)
    [$gate findITerm GCLK] connect $gated
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  puts "spares: [expr {[llength $sites] * $spare_flops}] flip-flops behind [llength $sites] gates,\
    [dict get $counts core] clusters on core_clk and [dict get $counts fit] on fit_clk"
} elseif {$spare_part eq "gates"} {
  set file [open $spare_sites_file]
  set sites [lsearch -all -inline -not -exact [split [read $file] \n] {}]
  close $file

  # Every input is tied low, from tie cells of the cluster's own with at most eight inputs each, and every output is
  # left open. The diodes stay unconnected until a change uses one.
  set made {}
  set nets {}
  set cells 0
  foreach site $sites {
    lassign $site name x y
    set inputs {}
    foreach {cell count} $spare_gates {
      set master [spare_master $cell]
      set kind [string map {sg13g2_ {}} $cell]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend made $inst
        incr cells
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && $cell ne $antenna_cell} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
      }
    }
    set tie_index 0
    for {set start 0} {$start < [llength $inputs]} {incr start 8} {
      set tie_name ${name}_tie_$tie_index
      set tie [odb::dbInst_create $block [spare_master [lindex $tie_low 0]] $tie_name]
      set output [odb::dbNet_create $block ${tie_name}_out]
      [$tie findITerm [lindex $tie_low 1]] connect $output
      foreach iterm [lrange $inputs $start [expr {$start + 7}]] {
        $iterm connect $output
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend made $tie
      lappend nets $output
      incr tie_index
    }
  }

  # Supplies first, because global_connect skips dont_touch instances.
  global_connect
  foreach inst $made {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "spares: $cells gates and diodes in [llength $sites] clusters, with [llength $nets] tie cells, dont_touch"
} else {
  error "spares: unknown part $spare_part"
}
