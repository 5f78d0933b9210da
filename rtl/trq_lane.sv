// Trellis lane

module trq_lane
  import trq_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sync_clear,
  input  logic        in_valid,
  input  logic [31:0] in_entry,
  input  logic        in_set,
  input  logic [4:0]  offset,
  input  logic [7:0]  lambda,
  output logic        mb_done,
  output logic        mb_set,
  output logic [22:0] mb_cost,
  output logic [13:0] mb_bits,
  output logic [8:0]  mb_pairs,
  output logic [5:0]  mb_pattern,
  output logic [4:0]  mb_code,
  output logic [6:0]  mb_scale,
  output logic        mb_intra,
  output logic [41:0] mb_block_pairs,
  output logic [53:0] mb_block_last,
  output logic        write_next,
  output logic        write_next_set,
  input  logic        trace_read,
  input  logic        trace_set,
  input  logic [8:0]  trace_address,
  output logic [15:0] trace_data
);

  // Split the entry
  logic        header;
  logic        intra_flag;
  logic        q_scale_type;
  logic [4:0]  header_code;
  logic [2:0]  block;
  logic        block_end;
  logic        macroblock_end;
  logic [5:0]  position;
  logic        sign;
  logic [10:0] magnitude;
  logic [7:0]  weight;

  assign header         = in_entry[31];
  assign intra_flag     = in_entry[27];
  assign q_scale_type   = in_entry[26];
  assign header_code    = in_entry[25:21];
  assign block          = in_entry[30:28];
  assign block_end      = in_entry[27];
  assign macroblock_end = in_entry[26];
  assign position       = in_entry[25:20];
  assign sign           = in_entry[19];
  assign magnitude      = in_entry[18:8];
  assign weight         = in_entry[7:0];

  // Add the lane's offset to the header's code
  logic [5:0] code_sum;
  logic [4:0] code;

  assign code_sum = {1'b0, (header_code == 5'd0) ? 5'd1 : header_code} + {1'b0, offset};
  assign code     = code_sum[5] ? 5'd31 : code_sum[4:0];

  // Take this lane's slice of the coefficient record
  logic [25:0] record;
  logic [8:0]  stripe;

  assign record = {weight, magnitude, sign, position};
  assign stripe = 9'(record >> (9 * INDEX));

  // Hold the macroblock state between headers
  logic [6:0] scale;
  logic       intra;
  logic       expect_first;
  logic       scale_clk;

  trq_clock_gate u_clock_gate_scale (
    .clk         (clk),
    .enable      (in_valid & header),
    .test_enable (test_mode),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
      intra <= 1'b0;
    end else begin
      if (in_valid && header) begin
        scale <= quantiser_scale(code, q_scale_type);
        intra <= intra_flag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
    end else begin
      if (in_valid && header) begin
        expect_first <= 1'b1;
      end else if (in_valid) begin
        expect_first <= block_end;
      end
    end
  end

  // Form the pipeline slot
  trq_lane_item_t       entry_item;
  trq_lane_parameters_t entry_parameters;
  trq_lane_record_t     entry_record;

  assign entry_parameters = '{q_scale_type: q_scale_type, code: code, lambda: lambda};
  assign entry_record     = '{block: block, block_end: block_end, macroblock_end: macroblock_end, stripe: stripe};

  always_comb begin
    entry_item.coefficient = in_valid && !header;
    entry_item.header      = in_valid && header;
    entry_item.set         = in_set;
    entry_item.intra       = header ? intra_flag : intra;
    entry_item.first       = expect_first;
    entry_item.intra_dc    = intra && (position == 6'd0);
    entry_item.payload     = header ? 14'(entry_parameters) : 14'(entry_record);
  end

  // Find the low level
  localparam int TAG_WIDTH = $bits(trq_lane_item_t) + 6 + 11;

  logic                 requant_valid;
  logic [10:0]          requant_level;
  logic [14:0]          requant_step;
  logic [TAG_WIDTH-1:0] requant_tag;

  trq_requant #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_requant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .sync_clear    (sync_clear),
    .in_valid      (in_valid),
    .in_magnitude  (magnitude),
    .in_weight     (weight),
    .in_scale      (scale),
    .in_intra      (intra),
    .in_tag        ({entry_item, position, magnitude}),
    .out_valid     (requant_valid),
    .out_level_low (requant_level),
    .out_step      (requant_step),
    .out_tag       (requant_tag)
  );

  trq_lane_item_t requant_item;
  logic [5:0]     requant_position;
  logic [10:0]    requant_magnitude;

  assign requant_item      = lane_item_cleared(trq_lane_item_t'(requant_tag[TAG_WIDTH-1:17]), !requant_valid);
  assign requant_position  = requant_tag[16:11];
  assign requant_magnitude = requant_tag[10:0];

  // Price the distortion of both levels
  trq_lane_item_t distortion_item;
  logic [5:0]     distortion_position;
  logic           distortion_level_zero;
  logic [5:0]     distortion_level_low;
  logic [5:0]     distortion_level_high;
  logic [17:0]    distortion_low;
  logic [17:0]    distortion_high;

  trq_lane_distortion u_distortion (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .sync_clear          (sync_clear),
    .in_item             (requant_item),
    .in_position         (requant_position),
    .in_magnitude        (requant_magnitude),
    .in_level_low        (requant_level),
    .in_step             (requant_step),
    .out_item            (distortion_item),
    .out_position        (distortion_position),
    .out_level_zero      (distortion_level_zero),
    .out_level_low       (distortion_level_low),
    .out_level_high      (distortion_level_high),
    .out_distortion_low  (distortion_low),
    .out_distortion_high (distortion_high)
  );

  // Price the branches into every survivor
  trq_lane_item_t branch_item;
  logic [18:0]    branch_cost [4];
  logic [4:0]     branch_length [4];
  logic [3:0]     branch_level_choice;
  logic           branch_level_zero;
  logic [17:0]    branch_drop_cost;
  logic [5:0]     branch_third_position;
  logic [5:0]     survivor3_last;
  logic           merge;

  trq_lane_price u_price (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .sync_clear         (sync_clear),
    .in_item            (distortion_item),
    .in_position        (distortion_position),
    .in_level_zero      (distortion_level_zero),
    .in_level_low       (distortion_level_low),
    .in_level_high      (distortion_level_high),
    .in_distortion_low  (distortion_low),
    .in_distortion_high (distortion_high),
    .survivor3_last     (survivor3_last),
    .merge              (merge),
    .out_item           (branch_item),
    .out_branch         (branch_cost),
    .out_length         (branch_length),
    .out_level_choice   (branch_level_choice),
    .out_level_zero     (branch_level_zero),
    .out_drop_cost      (branch_drop_cost),
    .out_third_position (branch_third_position)
  );

  // Update the survivors and end the blocks
  trq_lane_item_t write_item;
  logic [6:0]     write_decision;
  trq_lane_item_t block_item;
  logic [19:0]    block_cost;
  logic [6:0]     block_pairs;
  logic [10:0]    block_bits;
  logic [8:0]     block_last;

  trq_lane_survivors u_survivors (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .sync_clear        (sync_clear),
    .in_item           (branch_item),
    .in_branch         (branch_cost),
    .in_length         (branch_length),
    .in_level_choice   (branch_level_choice),
    .in_level_zero     (branch_level_zero),
    .in_drop_cost      (branch_drop_cost),
    .in_third_position (branch_third_position),
    .survivor3_last    (survivor3_last),
    .merge             (merge),
    .write_item        (write_item),
    .write_address     (),
    .write_decision    (write_decision),
    .block_item        (block_item),
    .block_cost        (block_cost),
    .block_pairs       (block_pairs),
    .block_bits        (block_bits),
    .block_last        (block_last)
  );

  // Write the decision with the record slice
  trq_lane_record_t write_record;
  logic [15:0]      write_word;
  logic             write_bank [2];
  logic             read_bank  [2];
  logic [8:0]       bank_address [2];
  logic [15:0]      bank_output [2];
  logic [15:0]      bank_data [2];

  assign write_record = trq_lane_record_t'(write_item.payload);
  assign write_word   = {write_record.stripe, write_decision};

  // Place each macroblock behind the last one in its set, as the broadcast unit counts them. A header
  // in another set starts at address 0, and a header that abandons a macroblock takes its place.
  logic [8:0] bank_pointer;
  logic [8:0] mb_base;
  logic       pointer_set;
  logic       pointer_open;
  logic       bank_pointer_clk;

  trq_clock_gate u_clock_gate_bank_pointer (
    .clk         (clk),
    .enable      (sync_clear | write_item.header | write_item.coefficient),
    .test_enable (test_mode),
    .gated_clk   (bank_pointer_clk)
  );

  always_ff @(posedge bank_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pointer <= '0;
      mb_base      <= '0;
      pointer_set  <= 1'b0;
      pointer_open <= 1'b0;
    end else if (sync_clear) begin
      bank_pointer <= '0;
      mb_base      <= '0;
      pointer_set  <= 1'b0;
      pointer_open <= 1'b0;
    end else if (write_item.header) begin
      pointer_set  <= write_item.set;
      pointer_open <= 1'b1;
      if (write_item.set != pointer_set) begin
        bank_pointer <= '0;
        mb_base      <= '0;
      end else if (pointer_open) begin
        bank_pointer <= mb_base;
      end else begin
        mb_base      <= bank_pointer;
      end
    end else if (write_item.coefficient) begin
      bank_pointer <= bank_pointer + 9'd1;
      if (write_record.macroblock_end) begin
        pointer_open <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign write_bank[b]   = write_item.coefficient && (write_item.set == 1'(b));
    assign read_bank[b]    = trace_read && (trace_set == 1'(b)) && !write_bank[b];
    assign bank_address[b] = write_bank[b] ? bank_pointer : trace_address;
  end

  // Tell the selector a cycle ahead which set the lanes write
  assign write_next     = branch_item.coefficient;
  assign write_next_set = branch_item.set;

  trq_sram_1p512x16 u_bank0 (
    .clk        (clk),
    .write      (write_bank[0]),
    .read       (read_bank[0]),
    .address    (bank_address[0]),
    .write_data (write_word),
    .read_data  (bank_output[0])
  );

  trq_sram_1p512x16 u_bank1 (
    .clk        (clk),
    .write      (write_bank[1]),
    .read       (read_bank[1]),
    .address    (bank_address[1]),
    .write_data (write_word),
    .read_data  (bank_output[1])
  );

  // Register both banks' outputs at the macros, then pick the traced one
  logic [1:0] trace_set_delay;
  logic [1:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_set_delay <= '0;
      read_delay      <= '0;
    end else begin
      trace_set_delay <= {trace_set_delay[0], trace_set};
      read_delay      <= {read_bank[1], read_bank[0]};
    end
  end

  // Capture a bank's output only in the cycle after its read, the one cycle in which the selector uses it
  for (genvar b = 0; b < 2; b++) begin : gen_bank_data
    logic bank_data_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_delay[b]),
      .test_enable (test_mode),
      .gated_clk   (bank_data_clk)
    );

    always_ff @(posedge bank_data_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_data[b] <= '0;
      end else begin
        bank_data[b] <= bank_output[b];
      end
    end
  end

  assign trace_data = trace_set_delay[1] ? bank_data[1] : bank_data[0];

  // Check that the selector never traces the set being written
  assert property (@(posedge clk) disable iff (!rst_n) !(trace_read && write_bank[trace_set]));

  // Add each block into the macroblock totals. The bit count needs no limit, since six blocks of at most
  // 1,540 bits stay below 16383.
  trq_lane_parameters_t block_parameters;
  trq_lane_record_t     block_record;
  logic                 block_done;

  assign block_parameters = trq_lane_parameters_t'(block_item.payload);
  assign block_record     = trq_lane_record_t'(block_item.payload);
  assign block_done       = block_item.coefficient && block_record.block_end;

  // Flag the end of the macroblock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_done <= 1'b0;
    end else begin
      mb_done <= block_done && block_record.macroblock_end;
    end
  end

  // Latch the macroblock's parameters at its header
  logic parameters_clk;

  trq_clock_gate u_clock_gate_parameters (
    .clk         (clk),
    .enable      (block_item.header),
    .test_enable (test_mode),
    .gated_clk   (parameters_clk)
  );

  always_ff @(posedge parameters_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_code  <= '0;
      mb_scale <= '0;
      mb_intra <= 1'b0;
    end else begin
      if (block_item.header) begin
        mb_code  <= block_parameters.code;
        mb_scale <= quantiser_scale(block_parameters.code, block_parameters.q_scale_type);
        mb_intra <= block_item.intra;
      end
    end
  end

  // Clear the totals at the header and add each block at its end
  logic totals_clk;

  trq_clock_gate u_clock_gate_totals (
    .clk         (clk),
    .enable      (block_item.header | block_done),
    .test_enable (test_mode),
    .gated_clk   (totals_clk)
  );

  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_set         <= 1'b0;
      mb_cost        <= '0;
      mb_bits        <= '0;
      mb_pairs       <= '0;
      mb_pattern     <= '0;
      mb_block_pairs <= '0;
      mb_block_last  <= '0;
    end else begin
      if (block_item.header) begin
        mb_cost        <= '0;
        mb_bits        <= '0;
        mb_pairs       <= '0;
        mb_pattern     <= '0;
        mb_block_pairs <= '0;
        mb_block_last  <= '0;
      end
      if (block_done) begin
        mb_set   <= block_item.set;
        mb_cost  <= mb_cost + {3'd0, block_cost};
        mb_bits  <= mb_bits + {3'd0, block_bits};
        mb_pairs <= mb_pairs + {2'd0, block_pairs};
        for (int b = 0; b < 6; b++) begin
          if (block_record.block == 3'(b)) begin
            mb_pattern[5-b]           <= (block_pairs != 7'd0);
            mb_block_pairs[7*b +: 7]  <= block_pairs;
            mb_block_last[9*b +: 9]   <= block_last + mb_base;
          end
        end
      end
    end
  end

endmodule
