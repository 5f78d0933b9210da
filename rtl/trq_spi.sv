// SPI slave, mode 0

module trq_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic        read_request,
  output logic [6:0]  read_address,
  input  logic        read_acknowledge,
  input  logic [15:0] read_data
);

  logic [5:0]  bit_count;
  logic [14:0] shift;
  logic        command_valid;
  logic        command_write;
  logic [6:0]  command_address;
  logic [15:0] read_shift;
  logic        acknowledge_sync;
  logic        frame_end;
  logic        reading;

  assign frame_end = (bit_count == 6'd31);
  assign reading = command_valid & ~command_write;
  assign read_address = command_address;

  trq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (frame_rst_n),
    .d     (read_acknowledge),
    .q     (acknowledge_sync)
  );

  // Count and shift the frame
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else if (bit_count != 6'd32) begin
      bit_count <= bit_count + 6'd1;
      shift <= {shift[13:0], mosi};
    end
  end

  // Take the command byte at the eighth edge
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
    end else if (bit_count == 6'd7) begin
      command_valid <= 1'b1;
      command_write <= shift[6];
      command_address <= {shift[5:0], mosi};
    end
  end

  // Ask the core for read data until it is loaded at the sixteenth edge
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_request <= 1'b0;
    end else if (bit_count == 6'd7) begin
      read_request <= ~shift[6];
    end else if (bit_count == 6'd15) begin
      read_request <= 1'b0;
    end
  end

  // Load the held read data, then shift it out
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_shift <= '0;
    end else if (bit_count == 6'd15) begin
      read_shift <= acknowledge_sync ? read_data : 16'd0;
    end else if (bit_count >= 6'd16) begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  // Launch MISO on the falling edge, zero outside the data phase of a read
  always_ff @(negedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= reading & (bit_count >= 6'd16) & (bit_count != 6'd32) & read_shift[15];
    end
  end

  // Hold a complete write for the core and receive domains; rst_n alone resets it, so that chip select rising right after the last edge cannot clear a write still being taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (frame_end && command_write) begin
      write_toggle <= ~write_toggle;
      write_address <= command_address;
      write_data <= {shift[14:0], mosi};
    end
  end

endmodule
