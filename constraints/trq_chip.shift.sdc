# trq_chip scan shift mode

# Clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold test_mode high: the clock muxes put every flop on core_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n high, as the tester does while it shifts.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester
# Budgets count from the core clock's edge at its pin, so each path carries the tree's insertion.
set tester_inputs [get_ports {scan_en rx_data[*] rx_valid rx_clk tx_clk tx_ready spi_sclk spi_cs_n spi_mosi spare}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
