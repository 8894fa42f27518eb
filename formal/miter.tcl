# the cluster twice, from the original RTL and with the mutated copy in place of its file, under one miter
yosys -import

lassign $argv cluster_file cluster_top miter_file miter_top mutant_dir copy_hook
set slang_options [lrange $argv 6 end]
set root $::env(PROOF_ROOT)
set original [lsort [glob $root/rtl/*.sv]]

# A property of one copy takes the mutant folder as - for the original alone, or as only:FOLDER for the mutated
# copy alone, which is then named gold.
set single [string match only:* $mutant_dir]
set mutant_dir [string map {only: ""} $mutant_dir]
set copies [list gold $original]
if {$mutant_dir ne "-"} {
  set mutated [list]
  foreach file $original {
    set copy $root/$mutant_dir/[file tail $file]
    lappend mutated [expr {[file exists $copy] ? $copy : $file}]
  }
  if {$mutated eq $original} {
    error "no mutated file in $mutant_dir"
  }
  set copies [expr {$single ? [list gold $mutated] : [list gold $original gate $mutated]}]
}

set verilog_defines [list]
foreach {option value} $slang_options {
  if {$option eq "-D"} {
    lappend verilog_defines -D$value
  }
}

foreach {name files} $copies {
  read_slang {*}$slang_options {*}$files $root/formal/cells.v $root/formal/macros.v $root/$cluster_file \
    --top $cluster_top
  hierarchy -top $cluster_top
  flatten
  hierarchy -top $cluster_top
  if {$copy_hook ne "-"} {
    yosys cd $cluster_top
    source $root/$copy_hook
    yosys cd ..
  }
  renames $cluster_top $name
  design -stash $name
}

foreach {name files} $copies {
  design -copy-from $name -as $name $name
}
read_verilog -formal -sv {*}$verilog_defines $root/$miter_file
hierarchy -top $miter_top
procs
flatten

# both copies start from zeros, as the mutant analysis does
setundef -zero -init

# logic that the mutation does not reach is shared by both copies
opt_clean
opt_merge -share_all
opt_clean
