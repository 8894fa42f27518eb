# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# capture mode
# This mode is timed by the own check make scan-capture, not by sign-off. A capture cycle is one scan_clk edge with
# scan_enable low between two shifts, so every register loads its functional input from scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_ports rst_n]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# scan and stream ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] s_axis_tlast scan_in[*]}]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 18.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
