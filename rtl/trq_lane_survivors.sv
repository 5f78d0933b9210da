// Lane survivors and block ends

module trq_lane_survivors
  import trq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           sync_clear,
  input  trq_lane_item_t in_item,
  input  logic [18:0]    in_branch [4],
  input  logic [4:0]     in_length [4],
  input  logic [3:0]     in_level_choice,
  input  logic           in_level_zero,
  input  logic [17:0]    in_drop_cost,
  input  logic [5:0]     in_third_position,
  output logic [5:0]     survivor3_last,
  output logic           merge,
  output trq_lane_item_t write_item,
  output logic [8:0]     write_address,
  output logic [6:0]     write_decision,
  output trq_lane_item_t block_item,
  output logic [19:0]    block_cost,
  output logic [6:0]     block_pairs,
  output logic [10:0]    block_bits,
  output logic [8:0]     block_last
);

  localparam logic [19:0] COST_LIMIT = 20'hFFFFF;
  localparam logic [5:0]  NO_SKIP = 6'd63;

  // Add a branch to a cost, stopping at the limit
  function automatic logic [19:0] saturated_sum(input logic [19:0] cost, input logic [18:0] branch);
    logic [20:0] sum;
    sum = {1'b0, cost} + {2'b0, branch};
    return sum[20] ? COST_LIMIT : sum[19:0];
  endfunction

  // Take the right survivor only if it is valid and strictly cheaper, or the left one is invalid
  function automatic logic right_better(input logic left_valid, input logic [19:0] left_cost,
                                        input logic right_valid, input logic [19:0] right_cost);
    return right_valid && (!left_valid || right_cost < left_cost);
  endfunction

  // Pick the best of four in two rounds, the lower number on a tie
  function automatic logic [1:0] best_survivor(input logic valid [4], input logic [19:0] cost [4]);
    logic        one;
    logic        three;
    logic [19:0] low_cost;
    logic [19:0] high_cost;
    logic        high;
    one       = right_better(valid[0], cost[0], valid[1], cost[1]);
    three     = right_better(valid[2], cost[2], valid[3], cost[3]);
    low_cost  = one ? cost[1] : cost[0];
    high_cost = three ? cost[3] : cost[2];
    high      = right_better(valid[0] || valid[1], low_cost, valid[2] || valid[3], high_cost);
    return high ? {1'b1, three} : {1'b0, one};
  endfunction

  logic        valid [4];
  logic [19:0] cost  [4];
  logic [6:0]  pairs [4];
  logic [10:0] bits  [4];
  logic [5:0]  last_position;
  logic [8:0]  last_address;
  logic [8:0]  address;
  logic [7:0]  lambda;

  // Extend every survivor by the coded coefficient
  logic [19:0] coded_cost  [4];
  logic [6:0]  coded_pairs [4];
  logic [10:0] coded_bits  [4];
  logic [1:0]  pick;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      coded_cost[k]  = saturated_sum(cost[k], in_branch[k]);
      coded_pairs[k] = pairs[k] + 7'd1;
      coded_bits[k]  = bits[k] + {6'd0, in_length[k]};
    end
  end

  assign pick = best_survivor(valid, coded_cost);

  // Extend survivors 0, 1 and the merged one by the dropped coefficient
  logic [19:0] drop_cost [3];
  logic        merged_valid;
  logic [6:0]  merged_pairs;
  logic [10:0] merged_bits;
  logic        merge_next;

  assign drop_cost[0] = saturated_sum(cost[0], {1'b0, in_drop_cost});
  assign drop_cost[1] = saturated_sum(cost[1], {1'b0, in_drop_cost});
  assign drop_cost[2] = saturated_sum(merge ? cost[2] : cost[3], {1'b0, in_drop_cost});
  assign merged_valid = merge ? valid[2] : valid[3];
  assign merged_pairs = merge ? pairs[2] : pairs[3];
  assign merged_bits  = merge ? bits[2] : bits[3];

  // Decide now whether the next coefficient merges survivor 2 into survivor 3
  assign merge_next = !right_better(in_level_zero && valid[1], drop_cost[1],
                                    in_level_zero && merged_valid, drop_cost[2]);

  // Find survivor 3's skip from its last address
  logic [8:0] distance;
  logic [5:0] skip3;

  assign distance = address - last_address - 9'd1;
  assign skip3    = (pairs[3] == 7'd0) ? NO_SKIP : distance[5:0];

  // Move the survivors on
  logic        valid_next [4];
  logic [19:0] cost_next  [4];
  logic [6:0]  pairs_next [4];
  logic [10:0] bits_next  [4];
  logic        merge_update;
  logic [8:0]  last_address_next;
  logic [6:0]  decision;

  always_comb begin
    valid_next[0]     = 1'b1;
    cost_next[0]      = coded_cost[pick];
    pairs_next[0]     = coded_pairs[pick];
    bits_next[0]      = coded_bits[pick];
    valid_next[1]     = in_level_zero && valid[0];
    cost_next[1]      = drop_cost[0];
    pairs_next[1]     = pairs[0];
    bits_next[1]      = bits[0];
    valid_next[2]     = in_level_zero && valid[1];
    cost_next[2]      = drop_cost[1];
    pairs_next[2]     = pairs[1];
    bits_next[2]      = bits[1];
    valid_next[3]     = in_level_zero && merged_valid;
    cost_next[3]      = drop_cost[2];
    pairs_next[3]     = merged_pairs;
    bits_next[3]      = merged_bits;
    merge_update      = merge_next;
    survivor3_last    = merge ? in_third_position : last_position;
    last_address_next = merge ? address - 9'd3 : last_address;
    decision          = {in_level_choice[pick], (pick == 2'd3) ? skip3 : {4'd0, pick}};

    // Start a block from survivor 3 alone, with nothing coded
    if (in_item.first) begin
      cost_next[0]      = {1'b0, in_branch[3]};
      pairs_next[0]     = 7'd1;
      bits_next[0]      = {6'd0, in_length[3]};
      valid_next[1]     = 1'b0;
      valid_next[2]     = 1'b0;
      valid_next[3]     = in_level_zero;
      cost_next[3]      = {2'd0, in_drop_cost};
      pairs_next[3]     = 7'd0;
      bits_next[3]      = 11'd0;
      merge_update      = !in_level_zero;
      survivor3_last    = NO_SKIP;
      last_address_next = 9'd0;
      decision          = {in_level_choice[3], NO_SKIP};
    end

    // Pass the intra DC coefficient through as a free pair
    if (in_item.intra_dc) begin
      cost_next[0]  = 20'd0;
      pairs_next[0] = 7'd1;
      bits_next[0]  = 11'd0;
      valid_next[1] = 1'b0;
      valid_next[2] = 1'b0;
      valid_next[3] = 1'b0;
      decision      = {1'b0, NO_SKIP};
    end

    // Hold survivor 3's position over a header or an empty slot
    if (!in_item.coefficient) begin
      survivor3_last = last_position;
    end
  end

  // Clock the survivors on coefficients and headers only
  logic survivor_clk;

  trq_clock_gate u_clock_gate_survivor (
    .clk         (clk),
    .enable      (in_item.coefficient | in_item.header),
    .test_enable (test_mode),
    .gated_clk   (survivor_clk)
  );

  always_ff @(posedge survivor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        valid[k] <= 1'b0;
        cost[k]  <= '0;
        pairs[k] <= '0;
        bits[k]  <= '0;
      end
      merge         <= 1'b0;
      last_position <= '0;
      last_address  <= '0;
      address       <= '0;
    end else begin
      if (in_item.coefficient) begin
        for (int k = 0; k < 4; k++) begin
          valid[k] <= valid_next[k];
          cost[k]  <= cost_next[k];
          pairs[k] <= pairs_next[k];
          bits[k]  <= bits_next[k];
        end
        merge         <= merge_update;
        last_position <= survivor3_last;
        last_address  <= last_address_next;
        address       <= address + 9'd1;
      end
      if (in_item.header) begin
        address <= 9'd0;
      end
    end
  end

  // Hold the decision for the bank write. This stage and the next clock only while a slot enters or leaves
  // them. No stage reads the data of an empty slot, so those registers may hold.
  logic write_clk;

  trq_clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (in_item.coefficient | in_item.header | write_item.coefficient | write_item.header),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_item     <= '0;
      write_address  <= '0;
      write_decision <= '0;
    end else begin
      write_item     <= lane_item_cleared(in_item, sync_clear);
      write_address  <= address;
      write_decision <= decision;
    end
  end

  // End the block from every survivor after its last coefficient
  trq_lane_parameters_t header_parameters;
  logic [9:0]           end_rate;
  logic [2:0]           end_length;
  logic [19:0]          end_cost [4];
  logic [10:0]          end_bits [4];
  logic [8:0]           end_last [4];
  logic [1:0]           end_pick;

  assign header_parameters = trq_lane_parameters_t'(write_item.payload);
  assign end_length        = write_item.intra ? 3'd4 : 3'd2;
  assign end_rate          = write_item.intra ? {lambda, 2'b00} : {1'b0, lambda, 1'b0};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      end_cost[k] = saturated_sum(cost[k], {9'd0, end_rate});
      end_bits[k] = bits[k] + {8'd0, end_length};
      end_last[k] = write_address - 9'(k);
    end
    end_last[3] = last_address;

    // Leave a block with nothing coded at its own cost, with no end of block
    if (pairs[3] == 7'd0) begin
      end_cost[3] = cost[3];
      end_bits[3] = 11'd0;
    end
  end

  assign end_pick = best_survivor(valid, end_cost);

  // Take the multiplier from each passing header
  logic lambda_clk;

  trq_clock_gate u_clock_gate_lambda (
    .clk         (clk),
    .enable      (write_item.header),
    .test_enable (test_mode),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= '0;
    end else if (write_item.header) begin
      lambda <= header_parameters.lambda;
    end
  end

  // Register the chosen end
  logic block_clk;

  trq_clock_gate u_clock_gate_block (
    .clk         (clk),
    .enable      (write_item.coefficient | write_item.header | block_item.coefficient | block_item.header),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_item  <= '0;
      block_cost  <= '0;
      block_pairs <= '0;
      block_bits  <= '0;
      block_last  <= '0;
    end else begin
      block_item  <= lane_item_cleared(write_item, sync_clear);
      block_cost  <= end_cost[end_pick];
      block_pairs <= pairs[end_pick];
      block_bits  <= end_bits[end_pick];
      block_last  <= end_last[end_pick];
    end
  end

endmodule
