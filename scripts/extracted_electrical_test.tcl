# The ECO rounds' electrical step (flow/extracted_electrical.tcl) on a two-net netlist at the slow corner. A driver
# loaded to 97% of its capacitance limit must take the next larger drive, and the other must stay. With
# ELECTRICAL_BAD set, a malformed line is added to the check report, which the step must refuse.
source flow/$::env(DESIGN)/setup.tcl
source flow/kit.tcl
source flow/$::env(DESIGN)/eco.tcl
set work $::env(ELECTRICAL_WORK)
file mkdir $work

# netlist
set netlist $work/electrical.v
set file [open $netlist w]
puts $file "module electrical (input a, input b, output y1, output y2, output y3);
  wire heavy, light;
  sg13g2_buf_1 u_heavy (.A(a), .X(heavy));
  sg13g2_buf_1 u_light (.A(b), .X(light));
  sg13g2_inv_1 u_load1 (.A(heavy), .Y(y1));
  sg13g2_inv_1 u_load2 (.A(heavy), .Y(y2));
  sg13g2_inv_1 u_load3 (.A(light), .Y(y3));
endmodule"
close $file

foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_verilog $netlist
link_design electrical
create_clock -name core_clk -period 7.27
set_load 0.285 [get_nets heavy]
set_load 0.02 [get_nets light]
set dbu [[ord::get_db] getDbuPerMicron]

# bad report
if {[info exists ::env(ELECTRICAL_BAD)]} {
  rename report_check_types report_check_types_original
  proc report_check_types {args} {
    report_check_types_original {*}$args
    sta::report_line "u_heavy/X 300.00 two hundred 0.50 (MET)"
  }
}

source flow/extracted_electrical.tcl

# expected result
set heavy_master [[[ord::get_db] getChip] getBlock]
set heavy_master [[[$heavy_master findInst u_heavy] getMaster] getName]
set light_master [[[[[ord::get_db] getChip] getBlock] findInst u_light] getMaster]
set light_master [$light_master getName]
if {$extracted_resized != 1 || $extracted_buffers != 0 || $heavy_master ne "sg13g2_buf_2" ||
    $light_master ne "sg13g2_buf_1"} {
  error "extracted electrical test: $extracted_resized resized, $extracted_buffers buffers, u_heavy $heavy_master,\
    u_light $light_master"
}
puts "PASS extracted_electrical: u_heavy sg13g2_buf_1 -> sg13g2_buf_2 at 97% of its limit, u_light kept"
