yosys -import
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set cell_lib [lindex $lib_files(slow) 0]

# kit cells and macros as black boxes
foreach lib $lib_files(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set slang_args [list --top $top_module --keep-hierarchy -D SYNTHESIS --ignore-assertions]
if {[info exists ::env(DEPTH_KNOTS)] && $::env(DEPTH_KNOTS) ne ""} {
  lappend slang_args -G DEPTH_KNOTS=$::env(DEPTH_KNOTS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# generic synthesis by unit
# Booth multipliers and Kogge-Stone carry trees, because ripple carry cannot meet core_clk on the wide sums.
# State machines keep the encoding of the RTL. The RTL comparison cannot pair a state register that is recoded to
# one-hot, and every register that its decoded outputs control then fails with it.
synth -top $top_module -booth -nofsm -run :check -noabc -extra-map +/choices/kogge-stone.v

# mapping by unit
# ABC maps each unit on its own. Over the flat design it recovers area up to the depth of the slowest fit-domain
# path, which turns the core domain's adders back into ripple carry.
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

# register names by unit while mapping
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use
opt
abc -D $clock_period_ps -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraints
opt_clean -purge

# cells per unit
tee -q -o $build/synth_units.txt stat -liberty $cell_lib -top $top_module

# The hierarchy section counts each instance's own cells, so they are summed by unit here.
set units [dict create]
set pattern [format {^\s*(\d+)\s+\S+\s+\S+\$%s\.(\S+)$} $top_module]
set file [open $build/synth_units.txt]
foreach line [split [read $file] \n] {
  if {[regexp $pattern $line -> count path]} {
    set unit [lindex [split $path .] 0]
    if {$unit in $synth_split_units} {
      set unit [join [lrange [split $path .] 0 1] .]
    }
    dict incr units $unit $count
  }
}
close $file
set file [open $build/synth_units_summary.txt w]
dict for {unit count} $units {
  puts $file [format "%-36s %7d" $unit $count]
}
close $file

# flat netlist
flatten
setundef -zero
splitnets
opt_clean -purge

# register names
# Flip-flops are renamed after their output nets once the design is flat, which gives them the names that the RTL
# comparison finds. A unit's name for a register on its output is the port's and not the net's. A register that
# resets to 1 is mapped with inverted data and keeps a generated name, because no named net carries its value.
yosys rename -hide t:sg13g2_df*
yosys rename -wire -suffix {$_DFF_} t:sg13g2_df*
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# checks and reports
tee -q -o $build/synth_check.txt check -mapped -assert
tee -q -o $build/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
