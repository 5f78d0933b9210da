// Receive unit

module trq_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_released,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  output logic        rx_almost_full,
  input  logic        spi_write_toggle,
  input  logic [6:0]  spi_write_address,
  input  logic [15:0] spi_write_data,
  input  logic        flush,
  output logic        flush_acknowledge,
  output logic        overflow_toggle,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [31:0] ram_data,
  output logic [9:0]  write_pointer_gray,
  input  logic [9:0]  read_pointer_gray
);

  logic        flushing;
  logic        held;
  logic        almost_full;
  logic        window;
  logic        valid_captured;
  logic [23:0] data_captured;

  logic        accepted;
  logic        is_header;
  logic [11:0] level;
  logic [11:0] absolute;
  logic [10:0] magnitude;
  logic [5:0]  position;
  logic [7:0]  weight;
  logic [4:0]  code;
  logic [6:0]  header_scale;

  logic        macroblock_load;
  logic        macroblock_clk;
  logic        intra;
  logic [6:0]  scale;

  logic        parsed_clk;
  logic        parsed_valid;
  logic [31:0] parsed_entry;
  logic [11:0] parsed_level;
  logic [7:0]  parsed_weight;
  logic [6:0]  parsed_scale;

  logic        dequantized_valid;
  logic [31:0] dequantized_entry;

  logic [9:0]  read_pointer_sync;
  logic [9:0]  read_pointer_decoded;
  logic [9:0]  read_pointer;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  used;
  logic        full;
  logic        dropping;

  // Follow the core's flush request
  trq_sync u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush),
    .q     (flushing)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      held <= flushing;
      flush_acknowledge <= flushing;
    end
  end

  // Capture the port beside the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_captured <= 1'b0;
      data_captured <= '0;
    end else begin
      valid_captured <= rx_valid;
      data_captured <= rx_data;
    end
  end

  // Mark words that arrived while almost-full was not held for a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else begin
      window <= ~held;
    end
  end

  // Parse the word
  assign accepted = valid_captured & window & ~flushing;
  assign is_header = data_captured[23];
  assign level = data_captured[11:0];
  assign absolute = level[11] ? -level : level;
  assign magnitude = absolute[11] ? 11'd2047 : absolute[10:0];
  assign position = data_captured[17:12];
  assign code = (data_captured[20:16] == 5'd0) ? 5'd1 : data_captured[20:16];

  // Look up the header's quantizer scale
  always_comb begin
    if (!data_captured[21]) begin
      header_scale = {1'b0, code, 1'b0};
    end else begin
      case (code)
        5'd1: header_scale = 7'd1;
        5'd2: header_scale = 7'd2;
        5'd3: header_scale = 7'd3;
        5'd4: header_scale = 7'd4;
        5'd5: header_scale = 7'd5;
        5'd6: header_scale = 7'd6;
        5'd7: header_scale = 7'd7;
        5'd8: header_scale = 7'd8;
        5'd9: header_scale = 7'd10;
        5'd10: header_scale = 7'd12;
        5'd11: header_scale = 7'd14;
        5'd12: header_scale = 7'd16;
        5'd13: header_scale = 7'd18;
        5'd14: header_scale = 7'd20;
        5'd15: header_scale = 7'd22;
        5'd16: header_scale = 7'd24;
        5'd17: header_scale = 7'd28;
        5'd18: header_scale = 7'd32;
        5'd19: header_scale = 7'd36;
        5'd20: header_scale = 7'd40;
        5'd21: header_scale = 7'd44;
        5'd22: header_scale = 7'd48;
        5'd23: header_scale = 7'd52;
        5'd24: header_scale = 7'd56;
        5'd25: header_scale = 7'd64;
        5'd26: header_scale = 7'd72;
        5'd27: header_scale = 7'd80;
        5'd28: header_scale = 7'd88;
        5'd29: header_scale = 7'd96;
        5'd30: header_scale = 7'd104;
        default: header_scale = 7'd112;
      endcase
    end
  end

  // Keep the macroblock parameters of the last header
  assign macroblock_load = accepted & is_header;

  trq_clock_gate u_clock_gate_macroblock (
    .clk         (clk),
    .enable      (macroblock_load),
    .test_enable (test_mode),
    .gated_clk   (macroblock_clk)
  );

  always_ff @(posedge macroblock_clk or negedge rst_n) begin
    if (!rst_n) begin
      intra <= 1'b0;
      scale <= 7'd2;
    end else if (macroblock_load) begin
      intra <= data_captured[22];
      scale <= header_scale;
    end
  end

  trq_matrix u_matrix (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_toggle  (spi_write_toggle),
    .write_address (spi_write_address),
    .write_data    (spi_write_data),
    .intra         (intra),
    .position      (position),
    .weight        (weight)
  );

  // Clock the parsed word only when a word is accepted, since the dequantizer takes it only with parsed_valid
  trq_clock_gate u_clock_gate_parsed (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (test_mode),
    .gated_clk   (parsed_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parsed_valid <= 1'b0;
    end else begin
      parsed_valid <= accepted;
    end
  end

  // Form the entry around the magnitude that the dequantizer fills in
  always_ff @(posedge parsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      parsed_entry <= '0;
    end else begin
      if (is_header) begin
        parsed_entry <= {1'b1, 3'b000, data_captured[22:21], code, 21'd0};
      end else begin
        parsed_entry <= {1'b0, data_captured[22:12], level[11], 11'd0, weight};
      end
    end
  end

  // Pass intra DC through the multiplier as m x 32 x 1 / 32, so that it needs no path of its own; a header passes zero
  always_ff @(posedge parsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      parsed_level <= '0;
      parsed_weight <= '0;
      parsed_scale <= '0;
    end else if (is_header || (intra && position == 6'd0)) begin
      parsed_level <= is_header ? 12'd0 : {1'b0, magnitude};
      parsed_weight <= 8'd32;
      parsed_scale <= 7'd1;
    end else begin
      parsed_level <= {magnitude, ~intra & (|level)};
      parsed_weight <= weight;
      parsed_scale <= scale;
    end
  end

  trq_dequant u_dequant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (flushing),
    .in_valid     (parsed_valid),
    .in_entry     (parsed_entry),
    .in_level     (parsed_level),
    .in_weight    (parsed_weight),
    .in_scale     (parsed_scale),
    .out_valid    (dequantized_valid),
    .out_entry    (dequantized_entry)
  );

  // Bring the core's read pointer across
  trq_sync #(
    .WIDTH (10)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_pointer_decoded[i] = ^(read_pointer_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_decoded;
    end
  end

  // Write the FIFO; after an overflow or a flush, drop words up to the next header
  assign full = ((write_pointer ^ read_pointer) == 10'h200);
  assign ram_write = dequantized_valid & ~flushing & ~full & (~dropping | dequantized_entry[31]);
  assign ram_address = write_pointer[8:0];
  assign ram_data = dequantized_entry;
  assign write_pointer_next = write_pointer + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      dropping <= 1'b0;
    end else if (flushing) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      dropping <= 1'b1;
    end else if (dequantized_valid) begin
      if (full) begin
        dropping <= 1'b1;
      end else if (ram_write) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        if (dequantized_entry[31]) begin
          dropping <= 1'b0;
        end
      end
    end
  end

  // Flag each overflow by a toggle that no flush clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (dequantized_valid && full && !flushing) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // Raise almost-full below 64 free entries, during a flush and while the domain is in reset
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      almost_full <= 1'b0;
    end else begin
      almost_full <= flushing | (used > 10'd448);
    end
  end

  assign rx_almost_full = almost_full | ~reset_released;

endmodule
