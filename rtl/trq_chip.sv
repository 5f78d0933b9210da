// Chip top with pad ring

module trq_chip #(
  parameter int LANES = 3
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        irq,
  input  wire        rx_clk,
  input  wire        rx_valid,
  input  wire [23:0] rx_data,
  output wire        rx_almost_full,
  input  wire        tx_clk,
  input  wire        tx_ready,
  output wire [23:0] tx_data,
  output wire        tx_valid,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        spare
);

  wire        core_clk_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        irq_core;
  wire        rx_clk_core;
  wire        rx_valid_core;
  wire [23:0] rx_data_core;
  wire        rx_almost_full_core;
  wire        tx_clk_core;
  wire        tx_ready_core;
  wire [23:0] tx_data_core;
  wire        tx_valid_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;

  // Supply pads, one core and one I/O pair a side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // Control pads
  trq_pad_in u_pad_core_clk (.pad(core_clk), .core(core_clk_core));
  trq_pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_core));
  trq_pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
  trq_pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_core));
  trq_pad_out u_pad_irq (.core(irq_core), .pad(irq));

  // Keep the spare pad, which nothing reads
  (* keep *) trq_pad_in u_pad_spare (.pad(spare), .core());

  // Receive pads
  trq_pad_in u_pad_rx_clk (.pad(rx_clk), .core(rx_clk_core));
  trq_pad_in u_pad_rx_valid (.pad(rx_valid), .core(rx_valid_core));
  trq_pad_in u_pad_rx_data_0 (.pad(rx_data[0]), .core(rx_data_core[0]));
  trq_pad_in u_pad_rx_data_1 (.pad(rx_data[1]), .core(rx_data_core[1]));
  trq_pad_in u_pad_rx_data_2 (.pad(rx_data[2]), .core(rx_data_core[2]));
  trq_pad_in u_pad_rx_data_3 (.pad(rx_data[3]), .core(rx_data_core[3]));
  trq_pad_in u_pad_rx_data_4 (.pad(rx_data[4]), .core(rx_data_core[4]));
  trq_pad_in u_pad_rx_data_5 (.pad(rx_data[5]), .core(rx_data_core[5]));
  trq_pad_in u_pad_rx_data_6 (.pad(rx_data[6]), .core(rx_data_core[6]));
  trq_pad_in u_pad_rx_data_7 (.pad(rx_data[7]), .core(rx_data_core[7]));
  trq_pad_in u_pad_rx_data_8 (.pad(rx_data[8]), .core(rx_data_core[8]));
  trq_pad_in u_pad_rx_data_9 (.pad(rx_data[9]), .core(rx_data_core[9]));
  trq_pad_in u_pad_rx_data_10 (.pad(rx_data[10]), .core(rx_data_core[10]));
  trq_pad_in u_pad_rx_data_11 (.pad(rx_data[11]), .core(rx_data_core[11]));
  trq_pad_in u_pad_rx_data_12 (.pad(rx_data[12]), .core(rx_data_core[12]));
  trq_pad_in u_pad_rx_data_13 (.pad(rx_data[13]), .core(rx_data_core[13]));
  trq_pad_in u_pad_rx_data_14 (.pad(rx_data[14]), .core(rx_data_core[14]));
  trq_pad_in u_pad_rx_data_15 (.pad(rx_data[15]), .core(rx_data_core[15]));
  trq_pad_in u_pad_rx_data_16 (.pad(rx_data[16]), .core(rx_data_core[16]));
  trq_pad_in u_pad_rx_data_17 (.pad(rx_data[17]), .core(rx_data_core[17]));
  trq_pad_in u_pad_rx_data_18 (.pad(rx_data[18]), .core(rx_data_core[18]));
  trq_pad_in u_pad_rx_data_19 (.pad(rx_data[19]), .core(rx_data_core[19]));
  trq_pad_in u_pad_rx_data_20 (.pad(rx_data[20]), .core(rx_data_core[20]));
  trq_pad_in u_pad_rx_data_21 (.pad(rx_data[21]), .core(rx_data_core[21]));
  trq_pad_in u_pad_rx_data_22 (.pad(rx_data[22]), .core(rx_data_core[22]));
  trq_pad_in u_pad_rx_data_23 (.pad(rx_data[23]), .core(rx_data_core[23]));
  trq_pad_out u_pad_rx_almost_full (.core(rx_almost_full_core), .pad(rx_almost_full));

  // Transmit pads
  trq_pad_in u_pad_tx_clk (.pad(tx_clk), .core(tx_clk_core));
  trq_pad_in u_pad_tx_ready (.pad(tx_ready), .core(tx_ready_core));
  trq_pad_out u_pad_tx_data_0 (.core(tx_data_core[0]), .pad(tx_data[0]));
  trq_pad_out u_pad_tx_data_1 (.core(tx_data_core[1]), .pad(tx_data[1]));
  trq_pad_out u_pad_tx_data_2 (.core(tx_data_core[2]), .pad(tx_data[2]));
  trq_pad_out u_pad_tx_data_3 (.core(tx_data_core[3]), .pad(tx_data[3]));
  trq_pad_out u_pad_tx_data_4 (.core(tx_data_core[4]), .pad(tx_data[4]));
  trq_pad_out u_pad_tx_data_5 (.core(tx_data_core[5]), .pad(tx_data[5]));
  trq_pad_out u_pad_tx_data_6 (.core(tx_data_core[6]), .pad(tx_data[6]));
  trq_pad_out u_pad_tx_data_7 (.core(tx_data_core[7]), .pad(tx_data[7]));
  trq_pad_out u_pad_tx_data_8 (.core(tx_data_core[8]), .pad(tx_data[8]));
  trq_pad_out u_pad_tx_data_9 (.core(tx_data_core[9]), .pad(tx_data[9]));
  trq_pad_out u_pad_tx_data_10 (.core(tx_data_core[10]), .pad(tx_data[10]));
  trq_pad_out u_pad_tx_data_11 (.core(tx_data_core[11]), .pad(tx_data[11]));
  trq_pad_out u_pad_tx_data_12 (.core(tx_data_core[12]), .pad(tx_data[12]));
  trq_pad_out u_pad_tx_data_13 (.core(tx_data_core[13]), .pad(tx_data[13]));
  trq_pad_out u_pad_tx_data_14 (.core(tx_data_core[14]), .pad(tx_data[14]));
  trq_pad_out u_pad_tx_data_15 (.core(tx_data_core[15]), .pad(tx_data[15]));
  trq_pad_out u_pad_tx_data_16 (.core(tx_data_core[16]), .pad(tx_data[16]));
  trq_pad_out u_pad_tx_data_17 (.core(tx_data_core[17]), .pad(tx_data[17]));
  trq_pad_out u_pad_tx_data_18 (.core(tx_data_core[18]), .pad(tx_data[18]));
  trq_pad_out u_pad_tx_data_19 (.core(tx_data_core[19]), .pad(tx_data[19]));
  trq_pad_out u_pad_tx_data_20 (.core(tx_data_core[20]), .pad(tx_data[20]));
  trq_pad_out u_pad_tx_data_21 (.core(tx_data_core[21]), .pad(tx_data[21]));
  trq_pad_out u_pad_tx_data_22 (.core(tx_data_core[22]), .pad(tx_data[22]));
  trq_pad_out u_pad_tx_data_23 (.core(tx_data_core[23]), .pad(tx_data[23]));
  trq_pad_out u_pad_tx_valid (.core(tx_valid_core), .pad(tx_valid));

  // SPI pads
  trq_pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_core));
  trq_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_core));
  trq_pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_core));
  trq_pad_out u_pad_spi_miso (.core(spi_miso_core), .pad(spi_miso));

  trq_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk       (core_clk_core),
    .rst_n          (rst_n_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .irq            (irq_core),
    .rx_clk         (rx_clk_core),
    .rx_valid       (rx_valid_core),
    .rx_data        (rx_data_core),
    .rx_almost_full (rx_almost_full_core),
    .tx_clk         (tx_clk_core),
    .tx_ready       (tx_ready_core),
    .tx_data        (tx_data_core),
    .tx_valid       (tx_valid_core),
    .spi_sclk       (spi_sclk_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core)
  );

endmodule
