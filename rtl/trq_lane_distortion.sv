// Lane reconstruction and distortion

module trq_lane_distortion
  import trq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           sync_clear,
  input  trq_lane_item_t in_item,
  input  logic [5:0]     in_position,
  input  logic [10:0]    in_magnitude,
  input  logic [10:0]    in_level_low,
  input  logic [14:0]    in_step,
  output trq_lane_item_t out_item,
  output logic [5:0]     out_position,
  output logic           out_level_zero,
  output logic [5:0]     out_level_low,
  output logic [5:0]     out_level_high,
  output logic [17:0]    out_distortion_low,
  output logic [17:0]    out_distortion_high
);

  // Multiply the low level by the step
  logic [11:0] level_factor;
  logic [26:0] full_product;

  assign level_factor = in_item.intra ? {1'b0, in_level_low} : {in_level_low, 1'b1};
  assign full_product = level_factor * in_step;

  trq_lane_item_t product_item;
  logic [5:0]     product_position;
  logic [10:0]    product_magnitude;
  logic [10:0]    product_level;
  logic [14:0]    product_step;
  logic [15:0]    product;
  logic           product_clk;

  // Clock each stage only while a slot enters or leaves it. No stage reads the data of an empty slot, so
  // those registers may hold.
  trq_clock_gate u_clock_gate_product (
    .clk         (clk),
    .enable      (in_item.coefficient | in_item.header | product_item.coefficient | product_item.header),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  // Keep 16 bits of the product. It stays below 65536 because the level came from dividing the magnitude by
  // the step.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_item      <= '0;
      product_position  <= '0;
      product_magnitude <= '0;
      product_level     <= '0;
      product_step      <= '0;
      product           <= '0;
    end else begin
      product_item      <= lane_item_cleared(in_item, sync_clear);
      product_position  <= in_position;
      product_magnitude <= in_magnitude;
      product_level     <= in_level_low;
      product_step      <= in_step;
      product           <= full_product[15:0];
    end
  end

  // Reconstruct both levels
  logic [16:0] high_product;
  logic [10:0] low_value;
  logic [12:0] high_shifted;
  logic [10:0] high_value;
  logic        level_zero;

  assign level_zero   = (product_level == 11'd0);
  assign high_product = product_item.intra ? {1'b0, product} + {2'b0, product_step}
                                           : {1'b0, product} + {1'b0, product_step, 1'b0};

  always_comb begin
    if (level_zero) begin
      low_value = 11'd0;
    end else if (product_item.intra) begin
      low_value = product[14:4];
    end else begin
      low_value = product[15:5];
    end
  end

  assign high_shifted = product_item.intra ? high_product[16:4] : {1'b0, high_product[16:5]};
  assign high_value   = (high_shifted > 13'd2047) ? 11'd2047 : high_shifted[10:0];

  // Take the errors of both levels
  logic [11:0] high_error;
  logic [10:0] low_error;
  logic [10:0] high_magnitude;

  assign low_error      = product_magnitude - low_value;
  assign high_error     = {1'b0, product_magnitude} - {1'b0, high_value};
  assign high_magnitude = high_error[11] ? 11'(-high_error) : high_error[10:0];

  trq_lane_item_t error_item;
  logic [5:0]     error_position;
  logic           error_level_zero;
  logic [5:0]     error_level_low;
  logic [5:0]     error_level_high;
  logic [10:0]    error_low;
  logic [10:0]    error_high;
  logic           error_clk;

  trq_clock_gate u_clock_gate_error (
    .clk         (clk),
    .enable      (product_item.coefficient | product_item.header | error_item.coefficient | error_item.header),
    .test_enable (test_mode),
    .gated_clk   (error_clk)
  );

  // Cut the levels to 6 bits. Levels above 40 are escapes in every row, so 63 stands for all of them.
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_item       <= '0;
      error_position   <= '0;
      error_level_zero <= 1'b0;
      error_level_low  <= '0;
      error_level_high <= '0;
      error_low        <= '0;
      error_high       <= '0;
    end else begin
      error_item       <= lane_item_cleared(product_item, sync_clear);
      error_position   <= product_position;
      error_level_zero <= level_zero;
      error_level_low  <= (product_level >= 11'd63) ? 6'd63 : product_level[5:0];
      error_level_high <= (product_level >= 11'd62) ? 6'd63 : product_level[5:0] + 6'd1;
      error_low        <= low_error;
      error_high       <= high_magnitude;
    end
  end

  // Square the errors
  logic [21:0] low_square;
  logic [21:0] high_square;

  assign low_square  = error_low * error_low;
  assign high_square = error_high * error_high;

  logic square_clk;

  trq_clock_gate u_clock_gate_square (
    .clk         (clk),
    .enable      (error_item.coefficient | error_item.header | out_item.coefficient | out_item.header),
    .test_enable (test_mode),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_item            <= '0;
      out_position        <= '0;
      out_level_zero      <= 1'b0;
      out_level_low       <= '0;
      out_level_high      <= '0;
      out_distortion_low  <= '0;
      out_distortion_high <= '0;
    end else begin
      out_item            <= lane_item_cleared(error_item, sync_clear);
      out_position        <= error_position;
      out_level_zero      <= error_level_zero;
      out_level_low       <= error_level_low;
      out_level_high      <= error_level_high;
      out_distortion_low  <= low_square[21:4];
      out_distortion_high <= high_square[21:4];
    end
  end

endmodule
