// Lane selection and traceback

module trq_select #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_clear,
  input  logic                out_flush,
  output logic [1:0]          set_free,
  input  logic                set_claim,
  input  logic                set_claim_id,
  input  logic                lane_mb_done,
  input  logic                lane_mb_set,
  input  logic [LANES*23-1:0] lane_mb_cost,
  input  logic [LANES*14-1:0] lane_mb_bits,
  input  logic [LANES*9-1:0]  lane_mb_pairs,
  input  logic [LANES*6-1:0]  lane_mb_pattern,
  input  logic [LANES*5-1:0]  lane_mb_code,
  input  logic [LANES*7-1:0]  lane_mb_scale,
  input  logic [LANES-1:0]    lane_mb_intra,
  input  logic [LANES*42-1:0] lane_mb_block_pairs,
  input  logic [LANES*54-1:0] lane_mb_block_last,
  output logic                trace_read,
  output logic                trace_set,
  output logic [8:0]          trace_address,
  input  logic [LANES*16-1:0] trace_data,
  output logic                record_request,
  output logic                record_stuff,
  output logic [24:0]         record_header,
  output logic [8:0]          record_length_word,
  output logic [4:0]          record_length_offset,
  output logic [8:0]          record_pairs,
  input  logic                record_grant,
  input  logic [8:0]          record_start_word,
  input  logic [4:0]          record_start_offset,
  input  logic [1:0]          record_tag,
  input  logic                trace_credit,
  input  logic                trace_credit_spare,
  output logic                pair_valid,
  output logic                pair_slot,
  output logic [25:0]         pair_entry,
  output logic                pair_choice,
  output logic                pair_last,
  output logic                pair_first,
  output logic [8:0]          pair_word,
  output logic [4:0]          pair_offset,
  output logic [6:0]          pair_scale,
  output logic                pair_intra,
  output logic [1:0]          pair_record
);

  localparam logic [1:0] SET_FREE  = 2'd0;
  localparam logic [1:0] SET_LANES = 2'd1;
  localparam logic [1:0] SET_WAIT  = 2'd2;
  localparam logic [1:0] SET_TRACE = 2'd3;
  localparam int IDLE_CYCLES = 16;
  localparam int SHORT_BLOCK = 4;

  // Word and bit offset of a sum of two stream positions
  function automatic logic [13:0] add_position(input logic [8:0] a_word, input logic [4:0] a_offset,
                                               input logic [8:0] b_word, input logic [4:0] b_offset);
    logic [5:0] sum;
    logic       carry;
    sum   = {1'b0, a_offset} + {1'b0, b_offset};
    carry = (sum >= 6'd24);
    add_position[13:5] = a_word + b_word + {8'd0, carry};
    add_position[4:0]  = carry ? sum[4:0] - 5'd24 : sum[4:0];
  endfunction

  // Position 19 bits earlier
  function automatic logic [13:0] back_pair(input logic [8:0] word, input logic [4:0] offset);
    if (offset >= 5'd19) begin
      back_pair = {word, offset - 5'd19};
    end else begin
      back_pair = {word - 9'd1, offset + 5'd5};
    end
  endfunction

  // Split a bit count into 24-bit words, exact below 16384
  function automatic logic [13:0] divide_24(input logic [13:0] bits);
    logic [23:0] product;
    logic [13:0] remainder;
    product   = {13'd0, bits[13:3]} * 24'd2731;
    remainder = bits - product[21:13] * 14'd24;
    divide_24 = {product[21:13], remainder[4:0]};
  endfunction

  // Length of n pairs
  function automatic logic [13:0] pairs_length(input logic [6:0] count);
    pairs_length = divide_24({3'd0, count, 4'd0} + {6'd0, count, 1'b0} + {7'd0, count});
  endfunction

  // Lowest block still to trace
  function automatic logic [2:0] lowest(input logic [5:0] blocks);
    lowest = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (blocks[k]) begin
        lowest = 3'(k);
      end
    end
  endfunction

  // Pair count and last address of one block
  function automatic logic [6:0] block_pairs(input logic [41:0] all, input logic [2:0] block);
    case (block)
      3'd0:    block_pairs = all[6:0];
      3'd1:    block_pairs = all[13:7];
      3'd2:    block_pairs = all[20:14];
      3'd3:    block_pairs = all[27:21];
      3'd4:    block_pairs = all[34:28];
      3'd5:    block_pairs = all[41:35];
      default: block_pairs = '0;
    endcase
  endfunction

  function automatic logic [8:0] block_last(input logic [53:0] all, input logic [2:0] block);
    case (block)
      3'd0:    block_last = all[8:0];
      3'd1:    block_last = all[17:9];
      3'd2:    block_last = all[26:18];
      3'd3:    block_last = all[35:27];
      3'd4:    block_last = all[44:36];
      3'd5:    block_last = all[53:45];
      default: block_last = '0;
    endcase
  endfunction

  logic [LANES-1:0] winner;
  logic [13:0]      winner_bits;
  logic [8:0]       winner_pairs;
  logic [5:0]       winner_pattern;
  logic [4:0]       winner_code;
  logic [6:0]       winner_scale;
  logic             winner_intra;
  logic [41:0]      winner_block_pairs;
  logic [53:0]      winner_block_last;

  logic [1:0]       set_state [2];
  logic [1:0]       set_state_next [2];
  logic [1:0]       active_next;
  logic [LANES-1:0] set_lane [2];
  logic [4:0]       set_code [2];
  logic [6:0]       set_scale [2];
  logic [1:0]       set_intra;
  logic [5:0]       set_pattern [2];
  logic [13:0]      set_bits [2];
  logic [8:0]       set_pairs [2];
  logic [41:0]      set_block_pairs [2];
  logic [53:0]      set_block_last [2];
  logic [5:0]       set_blocks_left [2];
  logic [1:0]       set_priming;
  logic [8:0]       set_end_word [2];
  logic [4:0]       set_end_offset [2];
  logic [13:0]      set_end_next [2];
  logic [8:0]       set_length_word [2];
  logic [4:0]       set_length_offset [2];
  logic [1:0]       set_length_valid;
  logic [8:0]       set_start_word [2];
  logic [4:0]       set_start_offset [2];
  logic [1:0]       set_tag [2];

  logic             oldest;
  logic             flush_seen;
  logic             flush_start;
  logic [4:0]       idle_count;
  logic             idle;

  logic             length_stage_valid;
  logic             length_stage_set;
  logic [13:0]      length_bits;
  logic [13:0]      length_split;
  logic             request_set;
  logic             candidate_valid;
  logic             candidate_set;
  logic             candidate_ready;
  logic [8:0]       candidate_length_word;
  logic [4:0]       candidate_length_offset;

  logic             turn;
  logic [6:0]       slot_left [2];
  logic [1:0]       slot_set;
  logic [LANES-1:0] slot_lane [2];
  logic [6:0]       slot_scale [2];
  logic [1:0]       slot_intra;
  logic [1:0]       slot_tag [2];
  logic [8:0]       slot_address [2];
  logic [8:0]       slot_saved [2];
  logic [8:0]       slot_end_word [2];
  logic [4:0]       slot_end_offset [2];
  logic [1:0]       slot_last;
  logic [1:0]       slot_first;
  logic [1:0]       slot_inflight;

  logic [1:0]       granted;
  logic [2:0]       lowest_block [2];
  logic [1:0]       takeable;
  logic             prefer;
  logic             take_set;
  logic             take_ok;
  logic             may_help;
  logic [2:0]       take_block;
  logic [6:0]       take_count;
  logic [8:0]       take_start_word;
  logic [4:0]       take_start_offset;
  logic [13:0]      take_end;
  logic [13:0]      slot_back;
  logic [5:0]       skip;
  logic [8:0]       fresh_address;
  logic [8:0]       next_address;
  logic             continuing;
  logic             two_traced;
  logic             credit_ok;
  logic             issue;
  logic [6:0]       left_after [2];
  logic [1:0]       set_after;
  logic [5:0]       blocks_after [2];
  logic [1:0]       busy_on;
  logic [1:0]       trace_done;

  // Pick the macroblock's winner
  trq_select_winner #(.LANES(LANES)) u_winner (
    .lane_cost        (lane_mb_cost),
    .lane_bits        (lane_mb_bits),
    .lane_pairs       (lane_mb_pairs),
    .lane_pattern     (lane_mb_pattern),
    .lane_code        (lane_mb_code),
    .lane_scale       (lane_mb_scale),
    .lane_intra       (lane_mb_intra),
    .lane_block_pairs (lane_mb_block_pairs),
    .lane_block_last  (lane_mb_block_last),
    .winner           (winner),
    .bits             (winner_bits),
    .pairs            (winner_pairs),
    .pattern          (winner_pattern),
    .code             (winner_code),
    .scale            (winner_scale),
    .intra            (winner_intra),
    .block_pairs      (winner_block_pairs),
    .block_last       (winner_block_last)
  );

  // Drop held macroblocks once, at the start of an output flush
  assign flush_start = out_flush && !flush_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= out_flush;
    end
  end

  // Keep the winner's totals for its set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        set_lane[b]        <= '0;
        set_code[b]        <= '0;
        set_scale[b]       <= '0;
        set_pattern[b]     <= '0;
        set_bits[b]        <= '0;
        set_pairs[b]       <= '0;
        set_block_pairs[b] <= '0;
        set_block_last[b]  <= '0;
      end
      set_intra <= '0;
    end else if (lane_mb_done) begin
      set_lane[lane_mb_set]        <= winner;
      set_code[lane_mb_set]        <= winner_code;
      set_scale[lane_mb_set]       <= winner_scale;
      set_pattern[lane_mb_set]     <= winner_pattern;
      set_bits[lane_mb_set]        <= winner_bits;
      set_pairs[lane_mb_set]       <= winner_pairs;
      set_intra[lane_mb_set]       <= winner_intra;
      set_block_pairs[lane_mb_set] <= winner_block_pairs;
      set_block_last[lane_mb_set]  <= winner_block_last;
    end
  end

  // Find the record length, 25 + 19 bits a pair, in words and bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_stage_valid <= 1'b0;
      length_stage_set   <= 1'b0;
      length_bits        <= '0;
    end else if (sync_clear) begin
      length_stage_valid <= 1'b0;
      length_stage_set   <= 1'b0;
      length_bits        <= '0;
    end else begin
      length_stage_valid <= lane_mb_done;
      length_stage_set   <= lane_mb_set;
      length_bits        <= 14'd25 + winner_pairs * 14'd19;
    end
  end

  assign length_split = divide_24(length_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_length_valid <= '0;
      for (int b = 0; b < 2; b++) begin
        set_length_word[b]   <= '0;
        set_length_offset[b] <= '0;
      end
    end else if (sync_clear) begin
      set_length_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (lane_mb_done && lane_mb_set == 1'(b)) begin
          set_length_valid[b] <= 1'b0;
        end else if (length_stage_valid && length_stage_set == 1'(b)) begin
          set_length_valid[b]  <= 1'b1;
          set_length_word[b]   <= length_split[13:5];
          set_length_offset[b] <= length_split[4:0];
        end
      end
    end
  end

  // Choose the next record to reserve, in arrival order
  always_comb begin
    candidate_valid = 1'b0;
    candidate_set   = oldest;
    if (set_state[oldest] == SET_WAIT) begin
      candidate_valid = !(record_request && request_set == oldest);
      candidate_set   = oldest;
    end else if (set_state[!oldest] == SET_WAIT) begin
      candidate_valid = !(record_request && request_set == !oldest);
      candidate_set   = !oldest;
    end
  end

  // Take a length as it leaves the divider, to save a cycle
  always_comb begin
    if (length_stage_valid && length_stage_set == candidate_set) begin
      candidate_ready         = 1'b1;
      candidate_length_word   = length_split[13:5];
      candidate_length_offset = length_split[4:0];
    end else begin
      candidate_ready         = set_length_valid[candidate_set];
      candidate_length_word   = set_length_word[candidate_set];
      candidate_length_offset = set_length_offset[candidate_set];
    end
  end

  // Count idle cycles towards stuffing
  assign idle = (set_state[0] == SET_FREE) && (set_state[1] == SET_FREE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (sync_clear || !idle) begin
      idle_count <= '0;
    end else if (idle_count != 5'(IDLE_CYCLES)) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // Request a reservation and hold it until granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_request       <= 1'b0;
      record_stuff         <= 1'b0;
      record_header        <= '0;
      record_length_word   <= '0;
      record_length_offset <= '0;
      record_pairs         <= '0;
      request_set          <= 1'b0;
    end else if (sync_clear || flush_start) begin
      record_request       <= 1'b0;
      record_stuff         <= 1'b0;
    end else if (!record_request || record_grant) begin
      if (candidate_valid && candidate_ready) begin
        record_request       <= 1'b1;
        record_stuff         <= 1'b0;
        record_header        <= {set_code[candidate_set], set_pattern[candidate_set], set_bits[candidate_set]};
        record_length_word   <= candidate_length_word;
        record_length_offset <= candidate_length_offset;
        record_pairs         <= set_pairs[candidate_set];
        request_set          <= candidate_set;
      end else if (idle && idle_count == 5'(IDLE_CYCLES - 1)) begin
        record_request       <= 1'b1;
        record_stuff         <= 1'b1;
      end else begin
        record_request       <= 1'b0;
      end
    end
  end

  // A grant lets the trace start in the same cycle
  assign granted[0] = record_grant && record_request && !record_stuff && request_set == 1'b0;
  assign granted[1] = record_grant && record_request && !record_stuff && request_set == 1'b1;

  // Find each set's next block and whether it may be taken
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lowest_block[b] = lowest(set_blocks_left[b]);
      takeable[b]     = (set_state[b] == SET_TRACE || granted[b]) && (set_blocks_left[b] != 6'd0)
                        && !set_priming[b];
    end
  end

  // Slot 0 prefers the oldest macroblock and slot 1 the newer one
  assign prefer     = turn ? !oldest : oldest;
  assign take_set   = takeable[prefer] ? prefer : !prefer;
  assign take_ok    = takeable[prefer] || (takeable[!prefer] && (!turn || may_help));
  assign take_block = lowest_block[take_set];
  assign take_count = block_pairs(set_block_pairs[take_set], take_block);

  // Slot 1 takes a long block of the oldest macroblock only while no newer one is held, so that a
  // short macroblock behind a long one never waits for that block to finish
  assign may_help = (set_state[!oldest] == SET_FREE)
                    || (block_pairs(set_block_pairs[oldest], lowest_block[oldest]) <= 7'(SHORT_BLOCK));

  // Place the taken block's last pair from the record start
  assign take_start_word   = granted[take_set] ? record_start_word : set_start_word[take_set];
  assign take_start_offset = granted[take_set] ? record_start_offset : set_start_offset[take_set];
  assign take_end = add_position(take_start_word, take_start_offset,
                                 set_end_word[take_set], set_end_offset[take_set]);

  // Track the end of each set's next block, counted from the record start
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [5:0]  after;
      logic [13:0] length;
      after  = set_blocks_left[b] & (set_blocks_left[b] - 6'd1);
      length = pairs_length(block_pairs(set_block_pairs[b], set_priming[b] ? lowest_block[b] : lowest(after)));
      if (set_priming[b]) begin
        // Start the first block after the 25-bit header, one word and one bit
        set_end_next[b] = add_position(9'd1, 5'd1, length[13:5], length[4:0]);
      end else begin
        set_end_next[b] = add_position(set_end_word[b], set_end_offset[b], length[13:5], length[4:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_priming <= '0;
      for (int b = 0; b < 2; b++) begin
        set_end_word[b]   <= '0;
        set_end_offset[b] <= '0;
      end
    end else if (sync_clear) begin
      set_priming <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (lane_mb_done && lane_mb_set == 1'(b)) begin
          set_priming[b] <= 1'b1;
        end else if (set_priming[b] || (issue && !continuing && take_set == 1'(b))) begin
          set_priming[b]    <= 1'b0;
          set_end_word[b]   <= set_end_next[b][13:5];
          set_end_offset[b] <= set_end_next[b][4:0];
        end
      end
    end
  end

  // Step back along the winner's decisions
  always_comb begin
    skip = '0;
    for (int j = 0; j < LANES; j++) begin
      skip = skip | (trace_data[16*j +: 6] & {6{slot_lane[turn][j]}});
    end
  end

  assign fresh_address = slot_address[turn] + {3'b111, ~skip};
  assign next_address  = slot_inflight[turn] ? fresh_address : slot_saved[turn];
  assign continuing    = (slot_left[turn] != 7'd0);

  // Leave slot 1 a credit while it traces a newer macroblock
  assign two_traced = (set_state[0] == SET_TRACE) && (set_state[1] == SET_TRACE);
  assign credit_ok  = (turn || !two_traced) ? trace_credit : trace_credit_spare;
  assign issue      = (continuing || take_ok) && credit_ok && !out_flush && !sync_clear;

  assign trace_read    = issue;
  assign trace_set     = continuing ? slot_set[turn] : take_set;
  assign trace_address = continuing ? next_address : block_last(set_block_last[take_set], take_block);

  // Run the two slots on alternate cycles
  assign slot_back = back_pair(slot_end_word[turn], slot_end_offset[turn]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn          <= 1'b0;
      slot_set      <= '0;
      slot_intra    <= '0;
      slot_last     <= '0;
      slot_first    <= '0;
      slot_inflight <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_left[s]       <= '0;
        slot_lane[s]       <= '0;
        slot_scale[s]      <= '0;
        slot_tag[s]        <= '0;
        slot_address[s]    <= '0;
        slot_saved[s]      <= '0;
        slot_end_word[s]   <= '0;
        slot_end_offset[s] <= '0;
      end
    end else if (sync_clear) begin
      turn          <= 1'b0;
      slot_inflight <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_left[s] <= '0;
      end
    end else if (flush_start) begin
      turn          <= !turn;
      slot_inflight <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_left[s] <= '0;
      end
    end else begin
      turn <= !turn;

      if (slot_inflight[turn]) begin
        slot_saved[turn] <= fresh_address;
      end

      slot_inflight[turn] <= issue;

      if (issue) begin
        slot_address[turn] <= trace_address;
        if (continuing) begin
          slot_left[turn]       <= slot_left[turn] - 7'd1;
          slot_end_word[turn]   <= slot_back[13:5];
          slot_end_offset[turn] <= slot_back[4:0];
          slot_last[turn]       <= 1'b0;
          slot_first[turn]      <= (slot_left[turn] == 7'd1);
        end else begin
          slot_left[turn]       <= take_count - 7'd1;
          slot_set[turn]        <= take_set;
          slot_lane[turn]       <= set_lane[take_set];
          slot_scale[turn]      <= set_scale[take_set];
          slot_intra[turn]      <= set_intra[take_set];
          slot_tag[turn]        <= granted[take_set] ? record_tag : set_tag[take_set];
          slot_end_word[turn]   <= take_end[13:5];
          slot_end_offset[turn] <= take_end[4:0];
          slot_last[turn]       <= 1'b1;
          slot_first[turn]      <= (take_count == 7'd1);
        end
      end
    end
  end

  // Free a set in the cycle its last read goes out. The bank has taken the address before the lanes
  // can write the set again.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      left_after[x] = slot_left[x];
      set_after[x]  = slot_set[x];
    end
    if (issue) begin
      left_after[turn] = continuing ? slot_left[turn] - 7'd1 : take_count - 7'd1;
      set_after[turn]  = continuing ? slot_set[turn] : take_set;
    end
    for (int b = 0; b < 2; b++) begin
      blocks_after[b] = set_blocks_left[b];
      if (issue && !continuing && take_set == 1'(b)) begin
        blocks_after[b] = set_blocks_left[b] & (set_blocks_left[b] - 6'd1);
      end
      busy_on[b] = ((left_after[0] != 7'd0) && (set_after[0] == 1'(b)))
                   || ((left_after[1] != 7'd0) && (set_after[1] == 1'(b)));
      trace_done[b] = (set_state[b] == SET_TRACE) && (blocks_after[b] == 6'd0) && !busy_on[b];
    end
  end

  // Move each set through lanes, wait, trace and free
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      set_state_next[b] = set_state[b];
      if (flush_start && (set_state[b] == SET_WAIT || set_state[b] == SET_TRACE)) begin
        set_state_next[b] = SET_FREE;
      end else if (lane_mb_done && lane_mb_set == 1'(b)) begin
        set_state_next[b] = SET_WAIT;
      end else if (set_claim && set_claim_id == 1'(b) && set_state[b] == SET_FREE) begin
        set_state_next[b] = SET_LANES;
      end else if (granted[b]) begin
        set_state_next[b] = SET_TRACE;
      end else if (trace_done[b]) begin
        set_state_next[b] = SET_FREE;
      end
      active_next[b] = (set_state_next[b] == SET_WAIT) || (set_state_next[b] == SET_TRACE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        set_state[b]        <= SET_FREE;
        set_blocks_left[b]  <= '0;
        set_start_word[b]   <= '0;
        set_start_offset[b] <= '0;
        set_tag[b]          <= '0;
      end
    end else if (sync_clear) begin
      for (int b = 0; b < 2; b++) begin
        set_state[b]       <= SET_FREE;
        set_blocks_left[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        set_state[b] <= set_state_next[b];
        if (lane_mb_done && lane_mb_set == 1'(b)) begin
          for (int k = 0; k < 6; k++) begin
            set_blocks_left[b][k] <= winner_pattern[5-k];
          end
        end else if (flush_start) begin
          set_blocks_left[b] <= '0;
        end else begin
          set_blocks_left[b] <= blocks_after[b];
        end
        if (granted[b]) begin
          set_start_word[b]   <= record_start_word;
          set_start_offset[b] <= record_start_offset;
          set_tag[b]          <= record_tag;
        end
      end
    end
  end

  // Point at the oldest macroblock still held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= 1'b0;
    end else if (sync_clear) begin
      oldest <= 1'b0;
    end else if (active_next[0] && !active_next[1]) begin
      oldest <= 1'b0;
    end else if (!active_next[0] && active_next[1]) begin
      oldest <= 1'b1;
    end
  end

  assign set_free[0] = (set_state[0] == SET_FREE);
  assign set_free[1] = (set_state[1] == SET_FREE);

  // Hand each returning word to the packer
  always_comb begin
    pair_entry  = '0;
    pair_choice = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < 9; k++) begin
        if (9*j + k < 26) begin
          pair_entry[9*j + k] = trace_data[16*j + 7 + k];
        end
      end
      pair_choice = pair_choice | (trace_data[16*j + 6] & slot_lane[turn][j]);
    end
  end

  assign pair_valid  = slot_inflight[turn] && !out_flush;
  assign pair_slot   = turn;
  assign pair_last   = slot_last[turn];
  assign pair_first  = slot_first[turn];
  assign pair_word   = slot_back[13:5];
  assign pair_offset = slot_back[4:0];
  assign pair_scale  = slot_scale[turn];
  assign pair_intra  = slot_intra[turn];
  assign pair_record = slot_tag[turn];

  // A trace never reads a set that the lanes may be writing
  assert property (@(posedge clk) disable iff (!rst_n)
                   !trace_read || set_state[trace_set] == SET_TRACE || granted[trace_set]);

endmodule
