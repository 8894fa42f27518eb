# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode high selects scan_clk at the clock multiplexer, opens every clock gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# scan_enable high takes every scan flip-flop's scan input.
set_case_analysis 1 [get_ports scan_enable]
# rst_n is held inactive while the chains shift, so the synchronizer flip-flops shift like any other.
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
