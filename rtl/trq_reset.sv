// Domain reset generation

module trq_reset (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic tx_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  output logic core_rst_n,
  output logic rx_rst_n,
  output logic tx_rst_n,
  output logic spi_frame_rst_n,
  output logic rx_released
);

  logic core_release;
  logic rx_release;
  logic tx_release;
  logic spi_frame_release;

  // Synchronize the release in each domain
  trq_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  // Release the receive domain two of its edges after the core, so the port never takes a word while the core is in reset
  trq_sync u_rx_sync (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (core_release),
    .q     (rx_release)
  );

  trq_sync u_tx_sync (
    .clk   (tx_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (tx_release)
  );

  // Bypass the synchronizers in test mode
  trq_reset_mux u_core_mux (
    .functional_reset_n (core_release),
    .test_reset_n       (rst_n),
    .select             (test_mode),
    .reset_n            (core_rst_n)
  );

  trq_reset_mux u_rx_mux (
    .functional_reset_n (rx_release),
    .test_reset_n       (rst_n),
    .select             (test_mode),
    .reset_n            (rx_rst_n)
  );

  trq_reset_mux u_tx_mux (
    .functional_reset_n (tx_release),
    .test_reset_n       (rst_n),
    .select             (test_mode),
    .reset_n            (tx_rst_n)
  );

  // Hold the frame logic while chip select is high; the release on its falling edge is timed as recovery against spi_sclk
  assign spi_frame_release = rst_n & ~spi_cs_n;

  trq_reset_mux u_spi_frame_mux (
    .functional_reset_n (spi_frame_release),
    .test_reset_n       (rst_n),
    .select             (test_mode),
    .reset_n            (spi_frame_rst_n)
  );

  // Give the almost-full pin the receive release ahead of its large reset tree, which would else set the pin's delay from rst_n
  assign rx_released = rx_release;

endmodule
