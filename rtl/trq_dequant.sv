// Coefficient dequantizer

module trq_dequant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_entry,
  input  logic [11:0] in_level,
  input  logic [7:0]  in_weight,
  input  logic [6:0]  in_scale,
  output logic        out_valid,
  output logic [31:0] out_entry
);

  logic        valid_a;
  logic [20:0] tag_a;
  logic [6:0]  scale_a;
  logic [15:0] weighted_low;
  logic [15:0] weighted_high;

  logic        valid_b;
  logic [20:0] tag_b;
  logic [6:0]  scale_b;
  logic [19:0] weighted_sum;
  logic [16:0] weighted;

  logic        valid_c;
  logic [20:0] tag_c;
  logic [19:0] scaled_low;
  logic [18:0] scaled_high;

  logic [22:0] scaled;
  logic [10:0] magnitude;

  logic        stage_a_clk;
  logic        stage_b_clk;
  logic        stage_c_clk;
  logic        output_clk;

  // Clock each stage only while a word enters or leaves it. No stage reads the data of an empty slot, so
  // those registers may hold.
  trq_clock_gate u_clock_gate_stage_a (
    .clk         (clk),
    .enable      (in_valid | valid_a),
    .test_enable (test_mode),
    .gated_clk   (stage_a_clk)
  );

  trq_clock_gate u_clock_gate_stage_b (
    .clk         (clk),
    .enable      (valid_a | valid_b),
    .test_enable (test_mode),
    .gated_clk   (stage_b_clk)
  );

  trq_clock_gate u_clock_gate_stage_c (
    .clk         (clk),
    .enable      (valid_b | valid_c),
    .test_enable (test_mode),
    .gated_clk   (stage_c_clk)
  );

  trq_clock_gate u_clock_gate_output (
    .clk         (clk),
    .enable      (valid_c | out_valid),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  // Multiply by each half of the weight
  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      tag_a <= '0;
      scale_a <= '0;
      weighted_low <= '0;
      weighted_high <= '0;
    end else begin
      valid_a <= in_valid & ~clear;
      tag_a <= {in_entry[31:19], in_entry[7:0]};
      scale_a <= in_scale;
      weighted_low <= in_level * in_weight[3:0];
      weighted_high <= in_level * in_weight[7:4];
    end
  end

  // Add the halves; clamp at 2^16, which saturates whatever the scale
  assign weighted_sum = {4'd0, weighted_low} + {weighted_high, 4'd0};

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      tag_b <= '0;
      scale_b <= '0;
      weighted <= '0;
    end else begin
      valid_b <= valid_a & ~clear;
      tag_b <= tag_a;
      scale_b <= scale_a;
      weighted <= (|weighted_sum[19:16]) ? 17'h10000 : {1'b0, weighted_sum[15:0]};
    end
  end

  // Multiply by each part of the scale
  always_ff @(posedge stage_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      tag_c <= '0;
      scaled_low <= '0;
      scaled_high <= '0;
    end else begin
      valid_c <= valid_b & ~clear;
      tag_c <= tag_b;
      scaled_low <= weighted * scale_b[3:0];
      scaled_high <= weighted * scale_b[6:4];
    end
  end

  // Add the parts, divide by 32 and saturate at 2047
  assign scaled = {3'd0, scaled_low} + {scaled_high, 4'd0};
  assign magnitude = (|scaled[22:16]) ? 11'd2047 : scaled[15:5];

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_entry <= '0;
    end else begin
      out_valid <= valid_c & ~clear;
      out_entry <= {tag_c[20:8], magnitude, tag_c[7:0]};
    end
  end

endmodule
