# Papakura-TRQ: the specification's limits for the flat chip, trq_chip.
# Targets hold at the slow corner with OCV; hold is also checked at fast.

kind = "block"
kit = "ihp-sg13g2"

# About 55,000 cells at three lanes, as counted at the first synthesis and at
# RTL freeze (the first plan of 29,000 was corrected); the ceiling is twice that.
cells = 110000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Static IR drop of 3% per rail
[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, power on the top metals
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Every crossing between the four asynchronous clocks, and every asynchronous pin
[timing]
max_delay_ns = 8.0

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.6957
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Receive port, against rx_clk at its pad
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [1.0, 4.5]

# Transmit port, against tx_clk at its pad; the multiplexer's 2 ns input hold
[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
output_ns = [-2.0, 13.0]

[[timing.port]]
name = ["tx_ready"]
modes = ["func"]
input_ns = [0.0, 13.0]

# SPI at 10 MHz with 40 ns delays
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 40.0]

# Scan shift at 25 MHz: a quarter period for the tester each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Board drivers and 10 pF loads on every pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 10000

# Sustained throughput: one received word per rx_clk cycle
[[goal]]
figure = "bench_rx_throughput_pct"
min = 100

# Frozen outline: the 80-pad ring round a square core at 53% utilization,
# a die of 2413.0 um square
[[goal]]
figure = "die_area_um2"
max = 5822570
