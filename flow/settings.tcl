# Flow settings for trq_chip

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth/trq_chip.v"}]
set func_sdc constraints/trq_chip.func.sdc
set shift_sdc constraints/trq_chip.shift.sdc

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Time the standard cells with the flow platform's views, which the sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set bank_master RM_IHPSG13_1P_512x16_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

# Read the slow and the fast views, from the clock tree on
proc read_kit_corners {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
    foreach lib $::fast_libs { read_liberty $lib }
}

# Time each mode at the slow and the fast corner
proc define_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_mode func
}

# Read the constraints of both modes; behind a built tree, only once the wires are estimated, since the
# port budgets take the registers' mean clock arrival
proc read_modes {} {
    foreach mode {func shift} {
        read_sdc -mode $mode [set ::${mode}_sdc]
    }
    set_mode func
}

# Wire values of the platform's fit to extraction
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Floorplan
set target_utilization 0.53
set frozen_core {1711.2 1712.34}
set planned_core_side 1540.0
set pads_per_side 20
set pad_pitch 80.0
set pad_depth 180.0
set bondpad_size 70.0
set seal_ring_space 70.0
set ring_space 30.0
set site_width 0.48
set row_height 3.78
set io_band 100.0
set port_register_depth 15.0
set port_buffer_depth 2.0
set port_buffer sg13g2_buf_8
set port_inner_buffer sg13g2_buf_2
set macro_halo 20.0
set macro_channel 70.0
set lane_share 0.4

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set metal2_adjustment 0.65
set metal3_adjustment 0.5
set upper_adjustment 0.15
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set strap_width 2.2
set strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Scan
set scan_chains 24

# Placement
set placement_density 0.60

# Clock tree
set clock_fanout 8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set gate_buffer sg13g2_buf_4
set transmit_gate_buffer sg13g2_buf_8
set clock_max_skew 0.2
set macro_clock_lead 0.2
set far_sink_ratio 3.0
set far_sink_floor 500.0
set falling_inverter sg13g2_inv_8
set macro_hold_margin 0.1
set hold_margin 0.03
set scan_enable_buffer sg13g2_buf_8

# test_mode's repeated tree: repeaters at most this far apart, and loads grouped within a reach
set test_repeater sg13g2_buf_8
set test_repeater_step 300.0
set test_group_reach 150.0

# Transmit output registers' clock branch
# The target on the routes at the slow corner centres the registers between the 13 ns setup budget and the
# 2 ns hold at their pads, with no cell but the pad buffer after them.
set port_leaf_size 4
set port_leaf_depth 40.0
set port_side_depth 70.0
set port_leaf_buffer sg13g2_buf_8
set port_trunk_buffer sg13g2_buf_16
set port_clock_target 1.30
set port_level_limit 0.03
set port_small_gap 0.07
set port_target_limit 0.02
set port_delay_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set port_north_offset 0.08

# Timing ECO
set eco_port_margin 0.03
# Steps and sizes of the transmit branch's levelling in the ECO
set eco_branch_steps 12
set eco_branch_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Quiet nets: reset and test mode select nets get twice the spacing, those whose pins span this far a buffer
# of this size at least, and the reset muxes keep the RTL's size
set quiet_reach 100.0
set quiet_spacing *2
set quiet_buffer_size 8
set quiet_mux sg13g2_mux2_2
