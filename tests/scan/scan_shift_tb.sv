// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 4096;
  localparam real CORE_HALF_NS = 20.0;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rx_valid = 1'b0;
  logic        tx_ready = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spare = 1'b0;
  logic [23:0] rx_data = '0;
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

  // Run the functional clocks too, since the test clock muxes must shut them out
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #5 rx_clk = ~rx_clk;
  always #10 tx_clk = ~tx_clk;
  always #50 spi_sclk = ~spi_sclk;

  logic [15:0] lengths [CHAINS];
  logic        applied [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  logic [30:0] prbs [CHAINS];
  int          longest;
  int          fill_cycles;
  int          total_cycles;
  int          failed_chains;
  int          errors;
  int          ones_read;
  int          first_error;
  int          measured;
  int          source;
  string       lengths_file;

  // Find the receive bit and the shift that a failing chain's output actually follows
  function automatic bit find_source(int chain, output int source, output int shift);
    bit aligned;
    for (source = 0; source < CHAINS; source++) begin
      for (shift = 0; shift <= total_cycles - fill_cycles - 64; shift++) begin
        aligned = 1'b1;
        for (int cycle = fill_cycles + shift; cycle < total_cycles && aligned; cycle++) begin
          aligned = (observed[chain][cycle] === applied[source][cycle - shift]);
        end
        if (aligned) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: give +lengths=FILE");
    end
    $timeformat(-9, 0, " ns", 0);
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(lengths[k])) begin
        $fatal(1, "scan shift: no length for chain %0d in %s", k, lengths_file);
      end
      longest = (lengths[k] > longest) ? int'(lengths[k]) : longest;
      prbs[k] = 31'(32'h2545f491 * (2 * k + 1));
    end

    // Fill every chain with ones, which sets every soft-reset control flop, and keep them so for a chain length
    fill_cycles = 2 * longest + 8;
    total_cycles = fill_cycles + 2 * longest + 64;
    if (total_cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    $display("scan shift: test_mode 1, scan_en 1, rst_n 1, core_clk at 25 MHz, longest chain %0d", longest);
    $display("scan shift: %0d cycles of ones, then %0d cycles of a PRBS on each chain", fill_cycles,
             total_cycles - fill_cycles);

    // Apply a bit a quarter period after each rising edge and sample three quarters after it
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge core_clk);
      #(CORE_HALF_NS / 2);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < fill_cycles) begin
          applied[k][cycle] = 1'b1;
        end else begin
          applied[k][cycle] = prbs[k][30];
          prbs[k] = {prbs[k][29:0], prbs[k][30] ^ prbs[k][27]};
        end
        rx_data[k] = applied[k][cycle];
      end
      #(CORE_HALF_NS);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = tx_data[k];
      end
      if (cycle == fill_cycles) begin
        $display("scan shift: chains full of ones at %0t", $realtime);
      end
    end

    // Compare each chain one length later
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] == 0) begin
        failed_chains++;
        $display("scan shift: chain %2d FAIL, the netlist gives it no length", k);
        continue;
      end
      errors = 0;
      ones_read = 0;
      first_error = -1;
      for (int cycle = lengths[k]; cycle < total_cycles; cycle++) begin
        if (observed[k][cycle] !== applied[k][cycle - lengths[k]]) begin
          errors++;
          first_error = (first_error < 0) ? cycle : first_error;
        end else if (cycle < fill_cycles + lengths[k]) begin
          ones_read++;
        end
      end
      if (errors == 0) begin
        $display("scan shift: chain %2d ok, length %0d, %0d ones and %0d PRBS bits read back", k, lengths[k], ones_read,
                 total_cycles - fill_cycles - lengths[k]);
      end else begin
        failed_chains++;
        $display("scan shift: chain %2d FAIL, %0d wrong bits, the first at cycle %0d (%b for %b)", k, errors,
                 first_error, observed[k][first_error], applied[k][first_error - lengths[k]]);
        if (find_source(k, source, measured)) begin
          $display("scan shift: chain %2d expected length %0d, tx_data[%0d] follows rx_data[%0d] after %0d cycles", k,
                   lengths[k], k, source, measured);
        end else begin
          $display("scan shift: chain %2d expected length %0d, tx_data[%0d] follows no rx_data bit", k, lengths[k], k);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("scan shift: PASS, %0d chains shift their length and keep their data with every soft reset set",
               CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
