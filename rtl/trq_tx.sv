// Transmit unit

module trq_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        tx_ready,
  output logic [23:0] tx_data,
  output logic        tx_valid,
  input  logic        flush,
  output logic        flush_acknowledge,
  output logic        ram_read,
  output logic [8:0]  ram_address,
  input  logic [31:0] ram_data,
  output logic [9:0]  read_pointer_gray,
  input  logic [9:0]  write_pointer_gray
);

  localparam int DEPTH = 4;

  logic        flushing;
  logic [9:0]  write_pointer_sync;
  logic [9:0]  write_pointer_decoded;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  read_pointer_next;
  logic        empty;
  logic        read_pending;
  logic        captured_valid;
  logic [23:0] captured;
  logic [23:0] queue [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [2:0]  in_flight;
  logic [1:0]  marker_count;
  logic        load;
  logic        pop;
  logic        captured_clk;

  // Follow the core's flush request
  trq_sync u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush),
    .q     (flushing)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_acknowledge <= 1'b0;
    end else begin
      flush_acknowledge <= flushing;
    end
  end

  // Bring the core's write pointer across
  trq_sync #(
    .WIDTH (10)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_pointer_decoded[i] = ^(write_pointer_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_decoded;
    end
  end

  // Read ahead while the queue has room for every word already asked for
  assign empty = (read_pointer == write_pointer);
  assign in_flight = {2'b00, read_pending} + {2'b00, captured_valid};
  assign ram_read = ~flushing & ~empty & (queue_count + in_flight < 3'(DEPTH));
  assign ram_address = read_pointer[8:0];
  assign read_pointer_next = read_pointer + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_pending <= 1'b0;
      captured_valid <= 1'b0;
    end else if (flushing) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_pending <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_pending <= ram_read;
      captured_valid <= read_pending;
      if (ram_read) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Register the read data beside the macro; it changes only in the cycle after a read
  trq_clock_gate u_clock_gate_captured (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (captured_clk)
  );

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= ram_data[23:0];
    end
  end

  // Queue the words ahead of the output registers
  assign load = ~tx_valid | tx_ready;
  assign pop = load & (marker_count == 2'd0) & (queue_count != 3'd0);
  assign queue_count_next = queue_count + {2'b00, captured_valid} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (flushing) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (captured_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // Clock each entry on its own write
  for (genvar n = 0; n < DEPTH; n++) begin : gen_queue
    logic queue_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (captured_valid & (queue_write == 2'(n))),
      .test_enable (test_mode),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[n] <= '0;
      end else if (captured_valid && queue_write == 2'(n)) begin
        queue[n] <= captured;
      end
    end
  end

  // Drive the output registers; tx_ready acts here directly, and the restart marker goes out first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      marker_count <= '0;
    end else if (flushing) begin
      tx_valid <= 1'b0;
      marker_count <= 2'd3;
    end else if (load) begin
      if (marker_count != 2'd0) begin
        tx_valid <= 1'b1;
        tx_data <= '0;
        marker_count <= marker_count - 2'd1;
      end else begin
        tx_valid <= pop;
        if (pop) begin
          tx_data <= queue[queue_read];
        end
      end
    end
  end

endmodule
