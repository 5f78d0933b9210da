// Requantizer core

module trq_core #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq,
  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  output logic        rx_almost_full,
  input  logic        tx_clk,
  input  logic        tx_ready,
  output logic [23:0] tx_data,
  output logic        tx_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  logic                rx_clock;
  logic                tx_clock;
  logic                spi_clock;
  logic                core_rst_n;
  logic                rx_rst_n;
  logic                tx_rst_n;
  logic                spi_frame_rst_n;
  logic                rx_released;

  logic                spi_write_toggle;
  logic [6:0]          spi_write_address;
  logic [15:0]         spi_write_data;
  logic                spi_read_request;
  logic [6:0]          spi_read_address;
  logic                read_acknowledge;
  logic [15:0]         read_data;

  logic                in_flush;
  logic                in_flush_acknowledge;
  logic                out_flush;
  logic                out_flush_acknowledge;
  logic                core_clear;
  logic                rx_overflow_toggle;
  logic                mb_abort;
  logic                record_done;
  logic [LANES*5-1:0]  lane_offset;
  logic [LANES*8-1:0]  lane_lambda;

  logic                in_write;
  logic [8:0]          in_write_address;
  logic [31:0]         in_write_data;
  logic                in_read;
  logic [8:0]          in_read_address;
  logic [31:0]         in_read_data;
  logic [9:0]          in_write_pointer_gray;
  logic [9:0]          in_read_pointer_gray;

  logic                out_write;
  logic [8:0]          out_write_address;
  logic [31:0]         out_write_data;
  logic [31:0]         out_write_mask;
  logic                out_read;
  logic [8:0]          out_read_address;
  logic [31:0]         out_read_data;
  logic [9:0]          out_write_pointer_gray;
  logic [9:0]          out_read_pointer_gray;

  logic                broadcast_valid;
  logic [31:0]         broadcast_entry;
  logic                broadcast_set;
  logic [1:0]          set_free;
  logic                descriptor_free;
  logic                output_full;
  logic                mb_start;
  logic                mb_drop;

  logic [LANES-1:0]    lane_mb_done;
  logic [LANES-1:0]    lane_mb_set;
  logic [LANES-1:0]    lane_write_next;
  logic [LANES-1:0]    lane_write_next_set;
  logic [LANES*23-1:0] lane_mb_cost;
  logic [LANES*14-1:0] lane_mb_bits;
  logic [LANES*9-1:0]  lane_mb_pairs;
  logic [LANES*5-1:0]  lane_mb_code;
  logic [LANES*7-1:0]  lane_mb_scale;
  logic [LANES-1:0]    lane_mb_intra;
  logic [LANES*42-1:0] lane_mb_block_pairs;
  logic [LANES*54-1:0] lane_mb_block_last;
  logic                trace_read;
  logic                trace_set;
  logic [8:0]          trace_address;
  logic [LANES*16-1:0] trace_data;

  logic                record_request;
  logic                record_stuff;
  logic [24:0]         record_header;
  logic [8:0]          record_length_word;
  logic [4:0]          record_length_offset;
  logic [8:0]          record_pairs;
  logic                record_grant;
  logic [8:0]          record_start_word;
  logic [4:0]          record_start_offset;
  logic [2:0]          record_tag;
  logic                trace_credit;
  logic                pair_valid;
  logic                pair_slot;
  logic [25:0]         pair_entry;
  logic                pair_choice;
  logic                pair_last;
  logic                pair_first;
  logic                pair_lead;
  logic [8:0]          pair_word;
  logic [4:0]          pair_offset;
  logic [6:0]          pair_scale;
  logic                pair_intra;
  logic [2:0]          pair_record;

  // Run every tree from core_clk in test mode
  trq_clock_mux u_rx_clock_mux (
    .functional_clock (rx_clk),
    .test_clock       (core_clk),
    .select           (test_mode),
    .clock            (rx_clock)
  );

  trq_clock_mux u_tx_clock_mux (
    .functional_clock (tx_clk),
    .test_clock       (core_clk),
    .select           (test_mode),
    .clock            (tx_clock)
  );

  trq_clock_mux u_spi_clock_mux (
    .functional_clock (spi_sclk),
    .test_clock       (core_clk),
    .select           (test_mode),
    .clock            (spi_clock)
  );

  trq_reset u_reset (
    .core_clk        (core_clk),
    .rx_clk          (rx_clock),
    .tx_clk          (tx_clock),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .tx_rst_n        (tx_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n),
    .rx_released     (rx_released)
  );

  // Host access
  // Reset the held write by rst_n itself, since the SPI clock is stopped in reset. A reset released by that clock can start low with no edge, and the stale toggle would then clear at the first frame edge as a write.
  trq_spi u_spi (
    .clk              (spi_clock),
    .rst_n            (rst_n),
    .frame_rst_n      (spi_frame_rst_n),
    .mosi             (spi_mosi),
    .miso             (spi_miso),
    .write_toggle     (spi_write_toggle),
    .write_address    (spi_write_address),
    .write_data       (spi_write_data),
    .read_request     (spi_read_request),
    .read_address     (spi_read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_data)
  );

  trq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .spi_write_toggle      (spi_write_toggle),
    .spi_write_address     (spi_write_address),
    .spi_write_data        (spi_write_data),
    .spi_read_request      (spi_read_request),
    .spi_read_address      (spi_read_address),
    .read_acknowledge      (read_acknowledge),
    .read_data             (read_data),
    .rx_overflow_toggle    (rx_overflow_toggle),
    .mb_abort              (mb_abort),
    .record_done           (record_done),
    .in_flush              (in_flush),
    .in_flush_acknowledge  (in_flush_acknowledge),
    .out_flush             (out_flush),
    .out_flush_acknowledge (out_flush_acknowledge),
    .core_clear            (core_clear),
    .lane_offset           (lane_offset),
    .lane_lambda           (lane_lambda),
    .irq                   (irq)
  );

  // Receive path
  trq_rx u_rx (
    .clk                (rx_clock),
    .rst_n              (rx_rst_n),
    .test_mode          (test_mode),
    .reset_released     (rx_released),
    .scan_en            (scan_en),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_almost_full     (rx_almost_full),
    .spi_write_toggle   (spi_write_toggle),
    .spi_write_address  (spi_write_address),
    .spi_write_data     (spi_write_data),
    .flush              (in_flush),
    .flush_acknowledge  (in_flush_acknowledge),
    .overflow_toggle    (rx_overflow_toggle),
    .ram_write          (in_write),
    .ram_address        (in_write_address),
    .ram_data           (in_write_data),
    .write_pointer_gray (in_write_pointer_gray),
    .read_pointer_gray  (in_read_pointer_gray)
  );

  trq_sram_2p512x32 u_infifo_ram (
    .write_clk     (rx_clock),
    .write         (in_write),
    .write_address (in_write_address),
    .write_data    (in_write_data),
    .write_mask    ({32{1'b1}}),
    .read_clk      (core_clk),
    .read          (in_read),
    .read_address  (in_read_address),
    .read_data     (in_read_data)
  );

  trq_bcast u_bcast (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .sync_clear         (core_clear),
    .flush              (in_flush),
    .ram_read           (in_read),
    .ram_address        (in_read_address),
    .ram_data           (in_read_data),
    .write_pointer_gray (in_write_pointer_gray),
    .read_pointer_gray  (in_read_pointer_gray),
    .out_valid          (broadcast_valid),
    .out_entry          (broadcast_entry),
    .out_set            (broadcast_set),
    .set_free           (set_free),
    .descriptor_free    (descriptor_free),
    .output_full        (output_full),
    .mb_start           (mb_start),
    .mb_abort           (mb_abort),
    .mb_drop            (mb_drop)
  );

  // Trellis lanes
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    trq_lane #(
      .INDEX (j)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .sync_clear     (core_clear),
      .in_valid       (broadcast_valid),
      .in_entry       (broadcast_entry),
      .in_set         (broadcast_set),
      .offset         (lane_offset[5*j +: 5]),
      .lambda         (lane_lambda[8*j +: 8]),
      .mb_done        (lane_mb_done[j]),
      .mb_set         (lane_mb_set[j]),
      .mb_cost        (lane_mb_cost[23*j +: 23]),
      .mb_bits        (lane_mb_bits[14*j +: 14]),
      .mb_pairs       (lane_mb_pairs[9*j +: 9]),
      .mb_pattern     (),
      .mb_code        (lane_mb_code[5*j +: 5]),
      .mb_scale       (lane_mb_scale[7*j +: 7]),
      .mb_intra       (lane_mb_intra[j]),
      .mb_block_pairs (lane_mb_block_pairs[42*j +: 42]),
      .mb_block_last  (lane_mb_block_last[54*j +: 54]),
      .write_next     (lane_write_next[j]),
      .write_next_set (lane_write_next_set[j]),
      .trace_read     (trace_read),
      .trace_set      (trace_set),
      .trace_address  (trace_address),
      .trace_data     (trace_data[16*j +: 16])
    );
  end

  // Selector and packer
  trq_select #(
    .LANES (LANES)
  ) u_select (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .sync_clear           (core_clear),
    .out_flush            (out_flush),
    .set_free             (set_free),
    .descriptor_free      (descriptor_free),
    .lanes_set            (broadcast_set),
    .mb_start             (mb_start),
    .mb_drop              (mb_drop),
    .write_next           (lane_write_next[0]),
    .write_next_set       (lane_write_next_set[0]),
    .lane_mb_done         (lane_mb_done[0]),
    .lane_mb_set          (lane_mb_set[0]),
    .lane_mb_cost         (lane_mb_cost),
    .lane_mb_bits         (lane_mb_bits),
    .lane_mb_pairs        (lane_mb_pairs),
    .lane_mb_code         (lane_mb_code),
    .lane_mb_scale        (lane_mb_scale),
    .lane_mb_intra        (lane_mb_intra),
    .lane_mb_block_pairs  (lane_mb_block_pairs),
    .lane_mb_block_last   (lane_mb_block_last),
    .trace_read           (trace_read),
    .trace_set            (trace_set),
    .trace_address        (trace_address),
    .trace_data           (trace_data),
    .record_request       (record_request),
    .record_stuff         (record_stuff),
    .record_header        (record_header),
    .record_length_word   (record_length_word),
    .record_length_offset (record_length_offset),
    .record_pairs         (record_pairs),
    .record_grant         (record_grant),
    .record_start_word    (record_start_word),
    .record_start_offset  (record_start_offset),
    .record_tag           (record_tag),
    .trace_credit         (trace_credit),
    .pair_valid           (pair_valid),
    .pair_slot            (pair_slot),
    .pair_entry           (pair_entry),
    .pair_choice          (pair_choice),
    .pair_last            (pair_last),
    .pair_first           (pair_first),
    .pair_lead            (pair_lead),
    .pair_word            (pair_word),
    .pair_offset          (pair_offset),
    .pair_scale           (pair_scale),
    .pair_intra           (pair_intra),
    .pair_record          (pair_record)
  );

  trq_pack u_pack (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .sync_clear           (core_clear),
    .out_flush            (out_flush),
    .ram_write            (out_write),
    .ram_address          (out_write_address),
    .ram_data             (out_write_data),
    .ram_mask             (out_write_mask),
    .write_pointer_gray   (out_write_pointer_gray),
    .read_pointer_gray    (out_read_pointer_gray),
    .record_done          (record_done),
    .output_full          (output_full),
    .record_request       (record_request),
    .record_stuff         (record_stuff),
    .record_header        (record_header),
    .record_length_word   (record_length_word),
    .record_length_offset (record_length_offset),
    .record_pairs         (record_pairs),
    .record_grant         (record_grant),
    .record_start_word    (record_start_word),
    .record_start_offset  (record_start_offset),
    .record_tag           (record_tag),
    .trace_read           (trace_read),
    .trace_credit         (trace_credit),
    .pair_valid           (pair_valid),
    .pair_slot            (pair_slot),
    .pair_entry           (pair_entry),
    .pair_choice          (pair_choice),
    .pair_last            (pair_last),
    .pair_first           (pair_first),
    .pair_lead            (pair_lead),
    .pair_word            (pair_word),
    .pair_offset          (pair_offset),
    .pair_scale           (pair_scale),
    .pair_intra           (pair_intra),
    .pair_record          (pair_record)
  );

  // Transmit path
  trq_sram_2p512x32 u_outfifo_ram (
    .write_clk     (core_clk),
    .write         (out_write),
    .write_address (out_write_address),
    .write_data    (out_write_data),
    .write_mask    (out_write_mask),
    .read_clk      (tx_clock),
    .read          (out_read),
    .read_address  (out_read_address),
    .read_data     (out_read_data)
  );

  trq_tx u_tx (
    .clk                (tx_clock),
    .rst_n              (tx_rst_n),
    .test_mode          (test_mode),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .tx_valid           (tx_valid),
    .flush              (out_flush),
    .flush_acknowledge  (out_flush_acknowledge),
    .ram_read           (out_read),
    .ram_address        (out_read_address),
    .ram_data           (out_read_data),
    .read_pointer_gray  (out_read_pointer_gray),
    .write_pointer_gray (out_write_pointer_gray)
  );

endmodule
