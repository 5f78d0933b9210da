// Reset X check testbench

`timescale 1ns / 1ps

module reset_check_tb;

  localparam realtime RESET_FALL = 1ns;
  localparam realtime RESET_RISE = 501ns;
  localparam realtime CHECK_FROM = RESET_FALL + 10ns;
  localparam realtime RUN_END = 30us;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        rx_valid = 1'b0;
  logic [23:0] rx_data = '0;
  logic        tx_ready = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spare = 1'b0;
  wire  [23:0] tx_data;
  wire         tx_valid;
  wire         rx_almost_full;
  wire         spi_miso;
  wire         irq;

  trq_chip dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .irq            (irq),
    .rx_clk         (rx_clk),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_almost_full (rx_almost_full),
    .tx_clk         (tx_clk),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spare          (spare)
  );

  // Run every clock from the start, through the reset
  always #4.34785ns core_clk = ~core_clk;
  always #5ns rx_clk = ~rx_clk;
  always #10ns tx_clk = ~tx_clk;
  always #50ns spi_sclk = ~spi_sclk;

  // Watch the control outputs
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"irq", "rx_almost_full", "tx_valid", "spi_miso", "tx_data"};
  logic [OUTPUTS-1:0] unknown;
  realtime            known_from [OUTPUTS];
  realtime            first_unknown [OUTPUTS];
  int                 unknown_events [OUTPUTS];
  int                 words_sent = 0;
  int                 words_taken = 0;
  logic [15:0]        id;

  assign unknown = {$isunknown(tx_data), $isunknown(spi_miso), $isunknown(tx_valid), $isunknown(rx_almost_full),
                    $isunknown(irq)};

  initial begin
    for (int n = 0; n < OUTPUTS; n++) begin
      known_from[n] = -1;
      first_unknown[n] = -1;
      unknown_events[n] = 0;
    end
  end

  // Count an unknown output once the check has started
  function automatic void note_unknown(int n);
    if ($realtime < CHECK_FROM) begin
      return;
    end
    unknown_events[n]++;
    if (first_unknown[n] < 0) begin
      first_unknown[n] = $realtime;
      $display("reset check: %s is unknown at %0t", NAMES[n], $realtime);
    end
  endfunction

  // Look at every change of the outputs
  always @(unknown) begin
    #0;
    for (int n = 0; n < OUTPUTS; n++) begin
      if (!unknown[n] && known_from[n] < 0) begin
        known_from[n] = $realtime;
      end
      if (unknown[n]) begin
        note_unknown(n);
      end
    end
  end

  // Look on every core clock edge too, since an output that stays unknown never changes
  always @(core_clk) begin
    for (int n = 0; n < OUTPUTS; n++) begin
      if (unknown[n]) begin
        note_unknown(n);
      end
    end
  end

  // Count the words that the multiplexer takes
  always @(posedge tx_clk) begin
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      words_taken++;
    end
  end

  // Send one receive word on a falling edge of rx_clk
  task automatic send_word(input logic [23:0] word);
    @(negedge rx_clk);
    rx_valid = 1'b1;
    rx_data = word;
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_data = '0;
    words_sent++;
  endtask

  // Read a register in one SPI frame, with the data changed on falling edges of the free-running clock
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame;
    frame = {1'b0, address, 24'd0};
    @(negedge spi_sclk);
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      @(posedge spi_sclk);
      if (bit_index < 16) begin
        data[bit_index] = spi_miso;
      end
      @(negedge spi_sclk);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    #(RUN_END + 10us);
    $fatal(1, "reset check: no end by %0t", $realtime);
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset check: clocks running, functional mode, rst_n low from %0t to %0t, outputs checked from %0t",
             RESET_FALL, RESET_RISE, CHECK_FROM);

    // Pulse the reset
    #(RESET_FALL);
    rst_n = 1'b0;
    #(RESET_RISE - RESET_FALL);
    rst_n = 1'b1;

    // Send a header with code 4 and two coefficients once the port takes words, with tx_ready still low
    wait (rx_almost_full === 1'b0);
    $display("reset check: rx_almost_full fell at %0t", $realtime);
    send_word(24'h840000);
    send_word(24'h000005);
    send_word(24'h0c3ffd);
    $display("reset check: sent %0d words by %0t", words_sent, $realtime);

    // Read the ID register, then take the output
    spi_read(7'h4d, id);
    $display("reset check: ID reads %h at %0t", id, $realtime);
    #2us;
    @(negedge tx_clk);
    tx_ready = 1'b1;
    $display("reset check: tx_ready raised at %0t", $realtime);

    #(RUN_END - $realtime);
    for (int n = 0; n < OUTPUTS; n++) begin
      if (unknown_events[n] == 0) begin
        $display("reset check: %s known from %0t, never unknown after %0t", NAMES[n], known_from[n], CHECK_FROM);
      end else begin
        $display("reset check: %s FAIL, unknown %0d times from %0t", NAMES[n], unknown_events[n],
                 first_unknown[n]);
      end
    end
    $display("reset check: %0d words sent, %0d words taken", words_sent, words_taken);
    if (unknown_events.sum() == 0 && !$isunknown(id)) begin
      $display("reset check: PASS, no control output unknown from %0t to %0t", CHECK_FROM, RUN_END);
    end else begin
      $error("reset check: FAIL");
    end
    $finish;
  end

endmodule
