// Control and status registers

module trq_regs #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               spi_write_toggle,
  input  logic [6:0]         spi_write_address,
  input  logic [15:0]        spi_write_data,
  input  logic               spi_read_request,
  input  logic [6:0]         spi_read_address,
  output logic               read_acknowledge,
  output logic [15:0]        read_data,
  input  logic               rx_overflow_toggle,
  input  logic               mb_abort,
  input  logic               record_done,
  output logic               in_flush,
  input  logic               in_flush_acknowledge,
  output logic               out_flush,
  input  logic               out_flush_acknowledge,
  output logic               core_clear,
  output logic [LANES*5-1:0] lane_offset,
  output logic [LANES*8-1:0] lane_lambda,
  output logic               irq
);

  localparam logic [6:0] ADDRESS_LANE = 7'h40;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h48;
  localparam logic [6:0] ADDRESS_STATUS = 7'h49;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h4A;
  localparam logic [6:0] ADDRESS_RECORDS = 7'h4B;
  localparam logic [6:0] ADDRESS_SCRATCH = 7'h4C;
  localparam logic [6:0] ADDRESS_ID = 7'h4D;
  localparam logic [15:0] ID = 16'h5100 + 16'(LANES);

  logic        write_toggle_sync;
  logic        write_seen;
  logic        write_strobe;
  logic        read_request_sync;
  logic        overflow_toggle_sync;
  logic        overflow_seen;
  logic        overflow_event;
  logic        control_write;
  logic [1:0]  status_clear;
  logic        rx_overflow;
  logic        mb_aborted;
  logic [1:0]  irq_enable;
  logic [15:0] records;
  logic [15:0] scratch;
  logic [15:0] register_value;
  logic [2:0]  running;
  logic        settings_clk;
  logic        records_clk;
  logic        read_clk;
  logic        read_load;

  logic        rx_pending;
  logic        rx_owner;
  logic        tx_pending;
  logic        tx_owner;
  logic        core_pending;
  logic        core_in_owner;
  logic        core_out_owner;
  logic        rx_join;
  logic        tx_join;
  logic        core_start;
  logic        in_open;
  logic        in_settled;
  logic        in_releasing;
  logic        in_done;
  logic        out_open;
  logic        out_settled;
  logic        out_done;

  logic [4:0]  offset [LANES];
  logic [7:0]  lambda [LANES];

  // Detect SPI writes
  trq_sync u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_write_toggle),
    .q     (write_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_toggle_sync;
    end
  end

  assign write_strobe = write_toggle_sync ^ write_seen;

  // Clock the written registers only on a write
  trq_clock_gate u_clock_gate_settings (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  // Lane settings
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset[j] <= 5'(j);
        lambda[j] <= 8'd16;
      end else if (write_strobe && spi_write_address == ADDRESS_LANE + 7'(j)) begin
        offset[j] <= spi_write_data[4:0];
        lambda[j] <= spi_write_data[15:8];
      end
    end

    assign lane_offset[5*j +: 5] = offset[j];
    assign lane_lambda[8*j +: 8] = lambda[j];
  end

  // Plain registers
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      scratch <= '0;
    end else if (write_strobe) begin
      if (spi_write_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= spi_write_data[5:4];
      end
      if (spi_write_address == ADDRESS_SCRATCH) begin
        scratch <= spi_write_data;
      end
    end
  end

  // Count records
  trq_clock_gate u_clock_gate_records (
    .clk         (clk),
    .enable      (record_done),
    .test_enable (test_mode),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
    end else if (record_done) begin
      records <= records + 16'd1;
    end
  end

  // Catch receive overflows
  trq_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_sync;
    end
  end

  assign overflow_event = overflow_toggle_sync ^ overflow_seen;

  // Keep sticky status; a new event wins over a clear in the same cycle
  assign status_clear = (write_strobe && spi_write_address == ADDRESS_STATUS) ? spi_write_data[5:4] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_overflow <= 1'b0;
      mb_aborted <= 1'b0;
      irq <= 1'b0;
    end else begin
      rx_overflow <= overflow_event | (rx_overflow & ~status_clear[0]);
      mb_aborted <= mb_abort | (mb_aborted & ~status_clear[1]);
      irq <= |({mb_aborted, rx_overflow} & irq_enable);
    end
  end

  // Take soft reset requests; test mode and a reset already running on the same path block them
  assign control_write = write_strobe & (spi_write_address == ADDRESS_CONTROL) & ~test_mode;
  assign running[0] = rx_pending | rx_owner;
  assign running[1] = core_pending | core_in_owner | core_out_owner;
  assign running[2] = tx_pending | tx_owner;

  // Start a core reset on both FIFOs at once, joining a path reset that still holds; path resets wait for it, then join
  assign core_start = core_pending & in_open & out_open;
  assign rx_join = rx_pending & in_open & ~core_pending;
  assign tx_join = tx_pending & out_open & ~core_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pending <= 1'b0;
      tx_pending <= 1'b0;
      core_pending <= 1'b0;
    end else begin
      if (control_write && spi_write_data[0] && !running[0]) begin
        rx_pending <= 1'b1;
      end else if (rx_join) begin
        rx_pending <= 1'b0;
      end

      if (control_write && spi_write_data[1] && !running[1]) begin
        core_pending <= 1'b1;
      end else if (core_start) begin
        core_pending <= 1'b0;
      end

      if (control_write && spi_write_data[2] && !running[2]) begin
        tx_pending <= 1'b1;
      end else if (tx_join) begin
        tx_pending <= 1'b0;
      end
    end
  end

  // Track which resets each flush serves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_owner <= 1'b0;
      core_in_owner <= 1'b0;
    end else if (in_done) begin
      rx_owner <= 1'b0;
      core_in_owner <= 1'b0;
    end else begin
      if (rx_join) begin
        rx_owner <= 1'b1;
      end
      if (core_start) begin
        core_in_owner <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_owner <= 1'b0;
      core_out_owner <= 1'b0;
    end else if (out_done) begin
      tx_owner <= 1'b0;
      core_out_owner <= 1'b0;
    end else begin
      if (tx_join) begin
        tx_owner <= 1'b1;
      end
      if (core_start) begin
        core_out_owner <= 1'b1;
      end
    end
  end

  // Flush the input FIFO; each flush of a core reset holds until the other has settled, so that both far sides leave reset together
  trq_flush u_in_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (rx_join | core_start),
    .keep        (core_in_owner & ~out_settled),
    .acknowledge (in_flush_acknowledge),
    .open        (in_open),
    .settled     (in_settled),
    .releasing   (in_releasing),
    .done        (in_done),
    .flush       (in_flush)
  );

  // Flush the output FIFO
  trq_flush u_out_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (tx_join | core_start),
    .keep        (core_out_owner & ~in_settled),
    .acknowledge (out_flush_acknowledge),
    .open        (out_open),
    .settled     (out_settled),
    .releasing   (),
    .done        (out_done),
    .flush       (out_flush)
  );

  // Clear the core datapath while both flushes of a core reset hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clear <= 1'b0;
    end else if (core_start) begin
      core_clear <= 1'b1;
    end else if (in_releasing) begin
      core_clear <= 1'b0;
    end
  end

  // Select the register to read
  always_comb begin
    register_value = '0;
    if (spi_read_address[6:3] == ADDRESS_LANE[6:3]) begin
      for (int j = 0; j < LANES; j++) begin
        if (spi_read_address[2:0] == 3'(j)) begin
          register_value = {lambda[j], 3'b000, offset[j]};
        end
      end
    end else begin
      case (spi_read_address)
        ADDRESS_STATUS: register_value = {10'd0, mb_aborted, rx_overflow, 1'b0, running};
        ADDRESS_IRQ_ENABLE: register_value = {10'd0, irq_enable, 4'd0};
        ADDRESS_RECORDS: register_value = records;
        ADDRESS_SCRATCH: register_value = scratch;
        ADDRESS_ID: register_value = ID;
        default: register_value = '0;
      endcase
    end
  end

  // Hold read data for the SPI side until it drops its request
  trq_sync u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_request),
    .q     (read_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_acknowledge <= 1'b0;
    end else if (!read_request_sync) begin
      read_acknowledge <= 1'b0;
    end else if (!read_acknowledge) begin
      read_acknowledge <= 1'b1;
    end
  end

  // Load the read data once per request
  assign read_load = read_request_sync & ~read_acknowledge;

  trq_clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_load) begin
      read_data <= register_value;
    end
  end

endmodule
