// Lane branch pricing

module trq_lane_price
  import trq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           sync_clear,
  input  trq_lane_item_t in_item,
  input  logic [5:0]     in_position,
  input  logic           in_level_zero,
  input  logic [5:0]     in_level_low,
  input  logic [5:0]     in_level_high,
  input  logic [17:0]    in_distortion_low,
  input  logic [17:0]    in_distortion_high,
  input  logic [5:0]     survivor3_last,
  input  logic           merge,
  output trq_lane_item_t out_item,
  output logic [18:0]    out_branch [4],
  output logic [4:0]     out_length [4],
  output logic [3:0]     out_level_choice,
  output logic           out_level_zero,
  output logic [17:0]    out_drop_cost,
  output logic [5:0]     out_third_position
);

  // Survivors 0 to 2, survivor 3 as it stands, and survivor 3 after a merge in flight
  localparam int RUNS = 5;
  localparam int SURVIVOR3 = 3;
  localparam int MERGED = 4;

  trq_lane_item_t       price_item;
  logic                 price_final;
  logic [7:0]           lambda;
  logic [5:0]           previous [4];
  trq_lane_parameters_t header_parameters;

  // Keep the positions of the last four coefficients
  logic previous_clk;

  trq_clock_gate u_clock_gate_previous (
    .clk         (clk),
    .enable      (in_item.coefficient),
    .test_enable (test_mode),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        previous[k] <= '0;
      end
    end else begin
      if (in_item.coefficient) begin
        previous[0] <= in_position;
        for (int k = 1; k < 4; k++) begin
          previous[k] <= previous[k-1];
        end
      end
    end
  end

  // Price survivor 3 from its last position as the loop leaves it this cycle. Where the previous coefficient
  // is still one stage behind the loop, its merge is not decided yet, so the next stage may switch to the run
  // from the fourth coefficient back.
  logic [5:0] survivor3_from;
  logic       survivor3_final;

  assign survivor3_final = in_item.first || !price_item.coefficient || price_item.first;
  assign survivor3_from  = (in_item.first || (price_item.coefficient && price_item.first)) ? 6'd63
                                                                                           : survivor3_last;

  // Form the runs, with 63 as the last position of a survivor that has coded nothing
  logic [5:0] runs [RUNS];

  assign runs[0]         = in_position + ~previous[0];
  assign runs[1]         = in_position + ~previous[1];
  assign runs[2]         = in_position + ~previous[2];
  assign runs[SURVIVOR3] = in_position + ~survivor3_from;
  assign runs[MERGED]    = in_position + ~previous[3];

  // Look up both levels for every run
  logic [4:0] length_low  [RUNS];
  logic [4:0] length_high [RUNS];

  for (genvar r = 0; r < RUNS; r++) begin : gen_run
    trq_vlc_length u_low (
      .intra  (in_item.intra),
      .run    (runs[r]),
      .level  ({5'd0, in_level_low}),
      .length (length_low[r])
    );

    trq_vlc_length u_high (
      .intra  (in_item.intra),
      .run    (runs[r]),
      .level  ({5'd0, in_level_high}),
      .length (length_high[r])
    );
  end

  logic        price_level_zero;
  logic [17:0] price_distortion_low;
  logic [17:0] price_distortion_high;
  logic [5:0]  price_third_position;
  logic [4:0]  price_length_low  [RUNS];
  logic [4:0]  price_length_high [RUNS];
  logic        price_clk;

  // Clock each stage only while a slot enters or leaves it. No stage reads the data of an empty slot, so
  // those registers may hold.
  trq_clock_gate u_clock_gate_price (
    .clk         (clk),
    .enable      (in_item.coefficient | in_item.header | price_item.coefficient | price_item.header),
    .test_enable (test_mode),
    .gated_clk   (price_clk)
  );

  always_ff @(posedge price_clk or negedge rst_n) begin
    if (!rst_n) begin
      price_item            <= '0;
      price_final           <= 1'b0;
      price_level_zero      <= 1'b0;
      price_distortion_low  <= '0;
      price_distortion_high <= '0;
      price_third_position  <= '0;
      for (int k = 0; k < RUNS; k++) begin
        price_length_low[k]  <= '0;
        price_length_high[k] <= '0;
      end
    end else begin
      price_item            <= lane_item_cleared(in_item, sync_clear);
      price_final           <= survivor3_final;
      price_level_zero      <= in_level_zero;
      price_distortion_low  <= in_distortion_low;
      price_distortion_high <= in_distortion_high;
      price_third_position  <= previous[2];
      for (int k = 0; k < RUNS; k++) begin
        price_length_low[k]  <= length_low[k];
        price_length_high[k] <= length_high[k];
      end
    end
  end

  // Take the multiplier from each passing header
  assign header_parameters = trq_lane_parameters_t'(price_item.payload);

  logic lambda_clk;

  trq_clock_gate u_clock_gate_lambda (
    .clk         (clk),
    .enable      (price_item.header),
    .test_enable (test_mode),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= '0;
    end else if (price_item.header) begin
      lambda <= header_parameters.lambda;
    end
  end

  // Switch survivor 3 to the merged run if the loop merges now
  logic       take_merged;
  logic [4:0] choice_length_low  [4];
  logic [4:0] choice_length_high [4];

  assign take_merged = !price_final && merge;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      choice_length_low[k]  = price_length_low[k];
      choice_length_high[k] = price_length_high[k];
    end
    choice_length_low[3]  = take_merged ? price_length_low[MERGED]  : price_length_low[SURVIVOR3];
    choice_length_high[3] = take_merged ? price_length_high[MERGED] : price_length_high[SURVIVOR3];
  end

  // Price both levels and keep the cheaper, taking the high one where the low one is zero
  logic [18:0] branch       [4];
  logic [4:0]  length       [4];
  logic [3:0]  level_choice;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [18:0] cost_low;
      logic [18:0] cost_high;
      cost_low        = {1'b0, price_distortion_low} + 19'(lambda * choice_length_low[k]);
      cost_high       = {1'b0, price_distortion_high} + 19'(lambda * choice_length_high[k]);
      level_choice[k] = price_level_zero || (cost_high < cost_low);
      branch[k]       = level_choice[k] ? cost_high : cost_low;
      length[k]       = level_choice[k] ? choice_length_high[k] : choice_length_low[k];
    end
  end

  logic branch_clk;

  trq_clock_gate u_clock_gate_branch (
    .clk         (clk),
    .enable      (price_item.coefficient | price_item.header | out_item.coefficient | out_item.header),
    .test_enable (test_mode),
    .gated_clk   (branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_item           <= '0;
      out_level_choice   <= '0;
      out_level_zero     <= 1'b0;
      out_drop_cost      <= '0;
      out_third_position <= '0;
      for (int k = 0; k < 4; k++) begin
        out_branch[k] <= '0;
        out_length[k] <= '0;
      end
    end else begin
      out_item           <= lane_item_cleared(price_item, sync_clear);
      out_level_choice   <= level_choice;
      out_level_zero     <= price_level_zero;
      out_drop_cost      <= price_distortion_low;
      out_third_position <= price_third_position;
      for (int k = 0; k < 4; k++) begin
        out_branch[k] <= branch[k];
        out_length[k] <= length[k];
      end
    end
  end

endmodule
