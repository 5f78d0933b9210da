// Least-cost lane of a macroblock

module trq_select_winner #(
  parameter int LANES = 3
) (
  input  logic [LANES*23-1:0] lane_cost,
  input  logic [LANES*14-1:0] lane_bits,
  input  logic [LANES*9-1:0]  lane_pairs,
  input  logic [LANES*5-1:0]  lane_code,
  input  logic [LANES*7-1:0]  lane_scale,
  input  logic [LANES-1:0]    lane_intra,
  input  logic [LANES*42-1:0] lane_block_pairs,
  input  logic [LANES*54-1:0] lane_block_last,
  output logic [LANES-1:0]    winner,
  output logic [13:0]         bits,
  output logic [8:0]          pairs,
  output logic [4:0]          code,
  output logic [6:0]          scale,
  output logic                intra,
  output logic [41:0]         block_pairs,
  output logic [53:0]         block_last
);

  // Compare every pair of lanes, the lower lane keeping a tie
  always_comb begin
    winner = '1;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (lane_cost[i*23 +: 23] <= lane_cost[j*23 +: 23]) begin
          winner[j] = 1'b0;
        end else begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  // Take the winner's fields through an AND-OR mux
  always_comb begin
    bits        = '0;
    pairs       = '0;
    code        = '0;
    scale       = '0;
    intra       = 1'b0;
    block_pairs = '0;
    block_last  = '0;
    for (int j = 0; j < LANES; j++) begin
      bits        = bits        | (lane_bits[j*14 +: 14]        & {14{winner[j]}});
      pairs       = pairs       | (lane_pairs[j*9 +: 9]         & {9{winner[j]}});
      code        = code        | (lane_code[j*5 +: 5]          & {5{winner[j]}});
      scale       = scale       | (lane_scale[j*7 +: 7]         & {7{winner[j]}});
      intra       = intra       | (lane_intra[j]                & winner[j]);
      block_pairs = block_pairs | (lane_block_pairs[j*42 +: 42] & {42{winner[j]}});
      block_last  = block_last  | (lane_block_last[j*54 +: 54]  & {54{winner[j]}});
    end
  end

endmodule
