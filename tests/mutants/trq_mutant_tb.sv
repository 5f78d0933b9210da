// Chip testbench with bound checks

`timescale 1ns/1ps

module trq_mutant_tb;

  trq_chip_tb tb ();

  // Follow the bench's traffic and idle marks, which the gate monitors read
  bit in_traffic = 1'b0;
  bit in_idle = 1'b0;
  bit windows_seen = 1'b0;
  int transfers = 0;
  realtime traffic_start = 0.0;
  realtime traffic_end = 0.0;
  realtime idle_start = 0.0;
  realtime idle_end = 0.0;

  always @(negedge tb.traffic_armed) begin
    in_traffic = 1'b1;
    traffic_start = $realtime;
  end

  always @(tb.words_received)
    transfers = tb.words_received;

  always @(posedge tb.receive_quiet) begin
    if (in_traffic) begin
      in_traffic = 1'b0;
      in_idle = 1'b1;
      traffic_end = tb.last_transfer_at;
      idle_start = $realtime;
    end
  end

  always @(negedge tb.receive_quiet) begin
    if (in_idle) begin
      in_idle = 1'b0;
      windows_seen = 1'b1;
      idle_end = $realtime;
    end
  end

  final begin
    if (windows_seen)
      $display("WINDOWS traffic %0.3f %0.3f idle %0.3f %0.3f", traffic_start, traffic_end, idle_start,
               idle_end);
  end

  // Count each domain's edges in the windows as the gates' open edges are counted
  trq_window_edges u_core_clk (.clock (tb.core_clk));
  trq_window_edges u_rx_clock (.clock (tb.rx_clk));
  trq_window_edges u_tx_clock (.clock (tb.tx_clk));

  // Bind the checks
  bind trq_lane_survivors trq_slot_check u_slot_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_clear (sync_clear),
    .in_item    (in_item),
    .write_item (write_item),
    .block_item (block_item)
  );

  bind trq_sram_2p512x32 trq_write_check u_write_check (
    .write_clk     (write_clk),
    .write         (write),
    .write_address (write_address),
    .write_mask    (write_mask)
  );

  bind trq_clock_gate trq_window_edges u_duty (
    .clock (gated_clk)
  );

endmodule
