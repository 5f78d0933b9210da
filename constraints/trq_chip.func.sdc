# trq_chip functional mode

# Clocks
create_clock -name core_clk -period 8.6957 [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name tx_clk -period 20.0 [get_ports tx_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.600 [get_clocks tx_clk]
set_clock_uncertainty -setup 3.000 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold test_mode and scan_en low: the clock muxes pass the functional clocks and the scan flops take their data inputs.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Drop the scan data checks of the scan flops: with scan_en low their mux takes D, and the kit's checks on SCD carry no condition.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Receive port
# Port budgets count from the clock's edge at its pin, as the board sees it, so each path carries its tree's insertion.
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# Transmit port
set tx_outputs [get_ports {tx_data[*] tx_valid}]
set_output_delay -clock tx_clk -max 13.0 $tx_outputs
set_output_delay -clock tx_clk -min -2.0 $tx_outputs
set_input_delay -clock tx_clk -max 13.0 [get_ports tx_ready]
set_input_delay -clock tx_clk -min 0.0 [get_ports tx_ready]

# SPI port
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Spare input, not read but timed so that no port is left open
set_input_delay -clock core_clk -max 4.0 [get_ports spare]
set_input_delay -clock core_clk -min 0.0 [get_ports spare]

# Asynchronous pins
# Bound the reset: it asserts asynchronously and every domain releases it through its own synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Leave out hold on the reset, which the synchronizers' release makes safe.
set_false_path -hold -from [get_ports rst_n]
# Bound the two status outputs, which the host samples through its own synchronizers.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {rx_almost_full irq}]
# Leave out hold on the status outputs for the same reason.
set_false_path -hold -to [get_ports {rx_almost_full irq}]

# Receive to core crossings
# Bound the input FIFO write pointer, which is Gray-coded into two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Leave out hold between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Bound the input FIFO read pointer on its way back to the receive side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Leave out hold between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Core to transmit crossings
# Bound the output FIFO write pointer, which is Gray-coded into two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Leave out hold between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Bound the output FIFO read pointer on its way back to the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Leave out hold between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# SPI crossings
# Bound the SPI write handshakes and their held data into the core registers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Leave out hold between asynchronous clocks; the handshake is synchronized.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Bound the status and acknowledgment that the SPI slave reads from the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# Leave out hold between asynchronous clocks; the handshake is synchronized.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# Bound the weight matrix writes into the receive side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks rx_clk]
# Leave out hold between asynchronous clocks; the handshake is synchronized.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks rx_clk]
