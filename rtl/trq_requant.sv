// Requantizer

module trq_requant #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 sync_clear,
  input  logic                 in_valid,
  input  logic [10:0]          in_magnitude,
  input  logic [7:0]           in_weight,
  input  logic [6:0]           in_scale,
  input  logic                 in_intra,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [10:0]          out_level_low,
  output logic [14:0]          out_step,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [10:0] LEVEL_LIMIT = 11'd2046;

  // Take twice the step, shifted, off the remainder where it fits
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [14:0] step,
                                              input int shift);
    if ((remainder >> shift) < {step, 1'b0}) begin
      divide_step = {1'b0, remainder};
    end else begin
      divide_step = {1'b1, remainder - ({step, 1'b0} << shift)};
    end
  endfunction

  // Multiply weight by scale
  logic [14:0] step;
  logic [16:0] nonintra_dividend;
  logic [15:0] dividend;
  logic        too_large;

  assign step              = in_weight * in_scale;
  assign nonintra_dividend = {1'b0, in_magnitude, 5'b11111} - {2'b0, step};

  // Form the dividend over twice the step
  always_comb begin
    if (in_intra) begin
      dividend = {in_magnitude, 5'b11110};
    end else if (nonintra_dividend[16]) begin
      dividend = 16'd0;
    end else begin
      dividend = nonintra_dividend[15:0];
    end
  end

  // Flag a quotient of 2048 or more, which needs a step below 16 and also covers a zero weight
  assign too_large = (step[14:4] == 11'd0) && (dividend[15:11] >= {step[3:0], 1'b0});

  logic                 start_valid;
  logic [15:0]          start_remainder;
  logic [14:0]          start_step;
  logic                 start_limit;
  logic [TAG_WIDTH-1:0] start_tag;
  logic                 start_clk;

  // Load each stage's data only from a valid slot. The valids stay on the free clock, and no stage reads
  // the data of an empty slot.
  trq_clock_gate u_clock_gate_start (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid && !sync_clear;
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_remainder <= '0;
      start_step      <= '0;
      start_limit     <= 1'b0;
      start_tag       <= '0;
    end else begin
      start_remainder <= dividend;
      start_step      <= step;
      start_limit     <= too_large;
      start_tag       <= in_tag;
    end
  end

  // Settle quotient bits 10 to 6
  logic [15:0] high_remainder_next;
  logic [4:0]  high_quotient_next;

  always_comb begin
    logic [16:0] result;
    high_remainder_next = start_remainder;
    for (int b = 10; b >= 6; b--) begin
      result                  = divide_step(high_remainder_next, start_step, b);
      high_quotient_next[b-6] = result[16];
      high_remainder_next     = result[15:0];
    end
  end

  logic                 high_valid;
  logic [15:0]          high_remainder;
  logic [14:0]          high_step;
  logic [4:0]           high_quotient;
  logic                 high_limit;
  logic [TAG_WIDTH-1:0] high_tag;
  logic                 high_clk;

  trq_clock_gate u_clock_gate_high (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= start_valid && !sync_clear;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_remainder <= '0;
      high_step      <= '0;
      high_quotient  <= '0;
      high_limit     <= 1'b0;
      high_tag       <= '0;
    end else begin
      high_remainder <= high_remainder_next;
      high_step      <= start_step;
      high_quotient  <= high_quotient_next;
      high_limit     <= start_limit;
      high_tag       <= start_tag;
    end
  end

  // Settle quotient bits 5 to 2
  logic [15:0] low_remainder_next;
  logic [3:0]  low_quotient_next;

  always_comb begin
    logic [16:0] result;
    low_remainder_next = high_remainder;
    for (int b = 5; b >= 2; b--) begin
      result                 = divide_step(low_remainder_next, high_step, b);
      low_quotient_next[b-2] = result[16];
      low_remainder_next     = result[15:0];
    end
  end

  logic                 low_valid;
  logic [15:0]          low_remainder;
  logic [14:0]          low_step;
  logic [8:0]           low_quotient;
  logic                 low_limit;
  logic [TAG_WIDTH-1:0] low_tag;
  logic                 low_clk;

  trq_clock_gate u_clock_gate_low (
    .clk         (clk),
    .enable      (high_valid),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= high_valid && !sync_clear;
    end
  end

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_remainder <= '0;
      low_step      <= '0;
      low_quotient  <= '0;
      low_limit     <= 1'b0;
      low_tag       <= '0;
    end else begin
      low_remainder <= low_remainder_next;
      low_step      <= high_step;
      low_quotient  <= {high_quotient, low_quotient_next};
      low_limit     <= high_limit;
      low_tag       <= high_tag;
    end
  end

  // Settle quotient bits 1 and 0
  logic [15:0] last_remainder;
  logic [1:0]  last_quotient;
  logic [10:0] quotient;

  always_comb begin
    logic [16:0] result;
    last_remainder = low_remainder;
    for (int b = 1; b >= 0; b--) begin
      result           = divide_step(last_remainder, low_step, b);
      last_quotient[b] = result[16];
      last_remainder   = result[15:0];
    end
  end

  assign quotient = {low_quotient, last_quotient};

  // Clamp the level
  logic output_clk;

  trq_clock_gate u_clock_gate_output (
    .clk         (clk),
    .enable      (low_valid),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= low_valid && !sync_clear;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_level_low <= '0;
      out_step      <= '0;
      out_tag       <= '0;
    end else begin
      out_level_low <= (low_limit || quotient > LEVEL_LIMIT) ? LEVEL_LIMIT : quotient;
      out_step      <= low_step;
      out_tag       <= low_tag;
    end
  end

endmodule
