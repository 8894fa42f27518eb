# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list $tech_lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

# corners
# The SRAM views stop at -55 C, which is the nearest to the cells' fast corner.
set corners {slow fast}
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend lib_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend lib_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# constraints
set func_sdc constraints/gain_optimizer.func.sdc
set shift_sdc constraints/gain_optimizer.shift.sdc

# synthesis
set top_module gain_optimizer
set clock_period_ps 7270
set synth_split_units {u_fit_domain}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# delay cells are for hold repair, and the tri-state cells must never reach the netlist
set synth_dont_use {
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_sdf*
}
# Delay-oriented mapping without ABC's own buffering, which repair after placement redoes with real wires.
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c}

# floorplan
set site CoreSite
# The outline was frozen at RTL freeze (derivation in the specification, "Floorplan"), so that later netlists keep it.
set die_width 2736.72
set die_height 1368.36
set core_x0 24.96
set core_y0 11.34
set core_x1 2711.52
set core_y1 1357.02
set macro_halo 8.0
# The pair channel holds every register at the pins of its two macros, and at 60 um its east end overflowed in
# global route once each macro had its own input registers, so it is 19 rows tall.
set pair_channel 71.82
set macro_gap 5.0
# buf_1 stays out of repair, because its fanout trees drove 190 to 210 fF at about 1 ns a stage at the slow corner
# on the worst path of run r07.
set place_dont_use {sg13g2_buf_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2}

# scan
set scan_chains 8
set scan_band 40.0
set scan_first_stages {*u_reset_sync.stage1*}
# clock domains in chain order, each named with the cell at the root of its free subtree
set scan_domains {core u_clock_reset.u_clock_mux.u_cell fit u_clock_reset.u_fit_gate.u_cell}
set scan_lockup_cell sg13g2_dllrq_1

# placement
set place_density 0.62
set global_place_options {}
set port_buffer sg13g2_buf_4

# Spare cells for metal-only changes: clusters on a grid of about spare_pitch um over the standard-cell area, with
# none farther than spare_reach um from a logic cell and no logic cell farther than that from a cluster. Each holds
# spare_flops scan flip-flops behind a clock gate of its own, and the gates and diodes of spare_gates (cell, count).
set spare_pitch 215.0
set spare_reach 150.0
# no cluster within spare_clearance um of a macro's halo, where the pin registers stand
set spare_clearance 20.0
set spare_flop sg13g2_sdfrbpq_1
set spare_flops 4
set spare_clock_gate sg13g2_slgcp_1
set spare_gates {
  sg13g2_mux2_1 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_antennanp 2
  sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
}
set spare_test_enable test_enable
set spare_reset reset_n

# planned reset and scan-enable trees, as prefix and root net
set tree_roots {reset_tree reset_n scan_enable_tree scan_enable}
set tree_fanout 8
# Nets above the leaves are long enough to need an antenna diode now and then, which counts as a load, so they keep
# one load free under the kit's fanout limit of 8.
set tree_upper_fanout 7
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Each stage is the smallest buffer whose drive resistance times its load stays within tree_slew_target (ns), which
# is about its output slew at the slow corner. The load counts wire at the kit update's raised capacitance, because
# no later repair resizes a tree buffer.
set tree_slew_target 0.4
set tree_wire_margin 1.10

set setup_margin 0.15
set max_utilization 75
# Setup repair is bounded, since a path that sizing cannot close otherwise holds it for an hour at global route.
set repair_iterations 3000
set hold_margin 0.1

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# A gap of four sites (1.92 um) or more takes decoupling cells, which the kit's decap_4 fills exactly.
set decap_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set antenna_cell sg13g2_antennanp
set route_iterations 64
set antenna_rounds 3

# finish
# The SRAM layouts hold empty placeholder cells, which the GDS merge must accept.
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
