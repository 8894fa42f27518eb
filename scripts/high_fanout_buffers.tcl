# Position is root (between the root driver and its planned tree), tree (below a planned tree buffer), other or
# unplanned. Diodes counts the antenna diodes on the buffer's own input and output nets.
set database $::env(HIGH_FANOUT_DB)
if {![file exists $database]} {
  puts "FAIL high_fanout_buffers: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_transparent {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}

proc is_repair {inst} {
  return [regexp {^(fanout|wire|max_cap|max_length|split|rebuffer|load_slew|gain)\d+$} [$inst getName]]
}

proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# loads through buffers and delay cells, diodes and output ports included, as scripts/inserted_cells.tcl counts them
proc tally {net} {
  global loads clock_loads sram_loads planned
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_transparent $inst]} {
      if {[string match net_tree_* [$inst getName]]} {
        incr planned
      }
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        tally $next
      }
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_loads
    }
    if {[[$inst getMaster] isBlock]} {
      incr sram_loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
}

# repair buffers of the class
set fanout_limit 8
set rows {}
set trees [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_repair $inst] || [regexp {^(rebuffer|split)\d+$} $name]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set position root
  set driver NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_transparent [$driver getInst]]} {
      break
    }
    if {$position eq "root" && ![is_repair [$driver getInst]]} {
      set position [expr {[string match net_tree_* [[$driver getInst] getName]] ? "tree" : "other"}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] == 0} {
      continue
    }
    set root_driver [[lindex [$net getBTerms] 0] getName]
    set root_sram 0
  } else {
    set root_driver "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set root_sram [[[$driver getInst] getMaster] isBlock]
  }

  set key [$net getName]
  if {![dict exists $trees $key]} {
    set loads 0
    set clock_loads 0
    set sram_loads 0
    set planned 0
    tally $net
    dict set trees $key [list $loads $clock_loads $sram_loads $planned]
  }
  lassign [dict get $trees $key] loads clock_loads sram_loads planned
  if {$loads <= $fanout_limit || $clock_loads || $sram_loads || $root_sram} {
    continue
  }
  if {$planned == 0} {
    set position unplanned
  }

  set diodes 0
  foreach pin {A X} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      incr diodes [is_diode $iterm]
    }
  }
  lappend rows [list $name [string trimright $name 0123456789] $key $root_driver $loads $position $diodes]
}

# first stage
# The resizer can give a name again once its buffer is removed, so a buffer's first stage is the earliest one after
# which it stays in every database.
set stages {3_1_place_gp 3_place 4_1_cts 4_cts 5_1_grt 5_route 5_3_eco_setup 5_4_eco_hold 5_5_eco 5_6_eco_setup
  5_7_eco 5_8_eco_final}
set first [dict create]
set present [dict create]
foreach row $rows {
  dict set present [lindex $row 0] 1
}
set found 0
foreach stage [lreverse $stages] {
  set file [file join [file dirname $database] $stage.odb]
  if {![file exists $file]} {
    continue
  }
  incr found
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  set other_block [[$other getChip] getBlock]
  dict for {name unused} $present {
    if {[$other_block findInst $name] eq "NULL"} {
      dict unset present $name
    } else {
      dict set first $name $stage
    }
  }
  odb::dbDatabase_destroy $other
}
if {$found == 0} {
  puts "FAIL high_fanout_buffers: no stage database of the flow beside $database"
  exit 1
}

puts [join {buffer prefix root_net root_driver root_loads first_stage position diodes} \t]
foreach row $rows {
  lassign $row name prefix key root_driver loads position diodes
  set stage [file rootname [file tail $database]]
  if {[dict exists $first $name]} {
    set stage [dict get $first $name]
  }
  puts [join [list $name $prefix $key $root_driver $loads $stage $position $diodes] \t]
}
