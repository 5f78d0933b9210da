// Lane selection and traceback

module trq_select #(
  parameter int LANES = 3,
  parameter int DEPTH = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                sync_clear,
  input  logic                out_flush,
  output logic [1:0]          set_free,
  output logic                descriptor_free,
  input  logic                lanes_set,
  input  logic                mb_start,
  input  logic                mb_drop,
  input  logic                write_next,
  input  logic                write_next_set,
  input  logic                lane_mb_done,
  input  logic                lane_mb_set,
  input  logic [LANES*23-1:0] lane_mb_cost,
  input  logic [LANES*14-1:0] lane_mb_bits,
  input  logic [LANES*9-1:0]  lane_mb_pairs,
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
  input  logic [2:0]          record_tag,
  input  logic                trace_credit,
  output logic                pair_valid,
  output logic                pair_slot,
  output logic [25:0]         pair_entry,
  output logic                pair_choice,
  output logic                pair_last,
  output logic                pair_first,
  output logic                pair_lead,
  output logic [8:0]          pair_word,
  output logic [4:0]          pair_offset,
  output logic [6:0]          pair_scale,
  output logic                pair_intra,
  output logic [2:0]          pair_record
);

  localparam logic [1:0] CONTEXT_EMPTY = 2'd0;
  localparam logic [1:0] CONTEXT_WAIT  = 2'd1;
  localparam logic [1:0] CONTEXT_TRACE = 2'd2;
  localparam int IDLE_CYCLES = 16;
  localparam int TICKETS = DEPTH + 2;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(TICKETS + 1);

  // Winner of a finished macroblock, as the queue keeps it
  typedef struct packed {
    logic             set;
    logic [LANES-1:0] lane;
    logic [4:0]       code;
    logic [6:0]       scale;
    logic             intra;
    logic [13:0]      bits;
    logic [8:0]       pairs;
    logic [41:0]      block_pairs;
    logic [53:0]      block_last;
  } descriptor_t;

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
  logic [4:0]       winner_code;
  logic [6:0]       winner_scale;
  logic             winner_intra;
  logic [41:0]      winner_block_pairs;
  logic [53:0]      winner_block_last;

  descriptor_t            queue [DEPTH];
  descriptor_t            queue_head;
  logic [INDEX_WIDTH-1:0] queue_write;
  logic [INDEX_WIDTH-1:0] queue_read;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic                   load;
  logic                   load_context;

  logic [COUNT_WIDTH-1:0] pending [2];
  logic [COUNT_WIDTH-1:0] held [2];
  logic [COUNT_WIDTH-1:0] tickets;
  logic [1:0]             released [2];
  logic [1:0]             bank_busy;

  logic [1:0]       context_state [2];
  logic [1:0]       context_state_next [2];
  logic [1:0]       active_next;
  logic [1:0]       context_set;
  logic [LANES-1:0] context_lane [2];
  logic [4:0]       context_code [2];
  logic [6:0]       context_scale [2];
  logic [1:0]       context_intra;
  logic [13:0]      context_bits [2];
  logic [8:0]       context_pairs [2];
  logic [41:0]      context_block_pairs [2];
  logic [53:0]      context_block_last [2];
  logic [5:0]       context_blocks_left [2];
  logic [5:0]       context_pattern [2];
  logic [1:0]       context_priming;
  logic [8:0]       context_end_word [2];
  logic [4:0]       context_end_offset [2];
  logic [13:0]      context_end_next [2];
  logic [8:0]       context_length_word [2];
  logic [4:0]       context_length_offset [2];
  logic [1:0]       context_length_valid;
  logic [8:0]       context_start_word [2];
  logic [4:0]       context_start_offset [2];
  logic [2:0]       context_tag [2];
  logic [1:0]       context_fresh;

  logic             oldest;
  logic             flush_seen;
  logic             flush_start;
  logic [4:0]       idle_count;
  logic             idle;

  logic             length_stage_valid;
  logic             length_stage_context;
  logic [13:0]      length_bits;
  logic [13:0]      length_split;
  logic             request_context;
  logic             candidate_valid;
  logic             candidate_context;
  logic             candidate_ready;
  logic [8:0]       candidate_length_word;
  logic [4:0]       candidate_length_offset;

  logic             turn;
  logic [6:0]       slot_left [2];
  logic [1:0]       slot_context;
  logic [1:0]       slot_bank;
  logic [LANES-1:0] slot_lane [2];
  logic [6:0]       slot_scale [2];
  logic [1:0]       slot_intra;
  logic [2:0]       slot_tag [2];
  logic [8:0]       slot_address [2];
  logic [8:0]       slot_saved [2];
  logic [8:0]       slot_end_word [2];
  logic [4:0]       slot_end_offset [2];
  logic [1:0]       slot_last;
  logic [1:0]       slot_first;
  logic [1:0]       slot_lead;
  logic [1:0]       slot_inflight;

  logic [1:0]       granted;
  logic [2:0]       lowest_block [2];
  logic [1:0]       takeable;
  logic             take_context;
  logic             take_ok;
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
  logic             issue;
  logic [6:0]       left_after [2];
  logic [1:0]       context_after;
  logic [5:0]       blocks_after [2];
  logic [1:0]       busy_on;
  logic [1:0]       trace_done;

  logic             descriptor_enable;
  logic             descriptor_clk;
  logic             length_clk;
  logic             record_clk;
  logic             start_clk;
  logic             context_enable;
  logic             context_clk;
  logic             ticket_enable;
  logic             ticket_clk;
  logic             tracing;

  // Pick the macroblock's winner
  trq_select_winner #(.LANES(LANES)) u_winner (
    .lane_cost        (lane_mb_cost),
    .lane_bits        (lane_mb_bits),
    .lane_pairs       (lane_mb_pairs),
    .lane_code        (lane_mb_code),
    .lane_scale       (lane_mb_scale),
    .lane_intra       (lane_mb_intra),
    .lane_block_pairs (lane_mb_block_pairs),
    .lane_block_last  (lane_mb_block_last),
    .winner           (winner),
    .bits             (winner_bits),
    .pairs            (winner_pairs),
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

  // Queue each winner in arrival order, each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : gen_queue
    logic entry_write;
    logic queue_clk;

    assign entry_write = lane_mb_done && (queue_write == INDEX_WIDTH'(i));

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else if (entry_write) begin
        queue[i] <= '{set:         lane_mb_set,
                      lane:        winner,
                      code:        winner_code,
                      scale:       winner_scale,
                      intra:       winner_intra,
                      bits:        winner_bits,
                      pairs:       winner_pairs,
                      block_pairs: winner_block_pairs,
                      block_last:  winner_block_last};
      end
    end
  end

  assign queue_head = queue[queue_read];

  // Move the oldest queued macroblock into an empty trace context, the oldest context first
  assign load_context = (context_state[oldest] == CONTEXT_EMPTY) ? oldest : !oldest;
  assign load         = (queue_count != '0) && (context_state[load_context] == CONTEXT_EMPTY) && !flush_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (sync_clear) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (lane_mb_done) begin
        queue_write <= (queue_write == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (flush_start) begin
        queue_read  <= queue_write;
        queue_count <= COUNT_WIDTH'(lane_mb_done);
      end else begin
        if (load) begin
          queue_read <= (queue_read == INDEX_WIDTH'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
        end
        queue_count <= queue_count + COUNT_WIDTH'(lane_mb_done) - COUNT_WIDTH'(load);
      end
    end
  end

  // Count the macroblocks of each set, in the lanes and held here, against the queue's places
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      released[b] = '0;
      for (int c = 0; c < 2; c++) begin
        if (trace_done[c] && context_set[c] == 1'(b)) begin
          released[b] = released[b] + 2'd1;
        end
      end
    end
  end

  // Open the counters' clock for every count, release, flush and clear
  assign ticket_enable = mb_start || mb_drop || lane_mb_done || out_flush || sync_clear
                         || (context_state[0] == CONTEXT_TRACE) || (context_state[1] == CONTEXT_TRACE);

  trq_clock_gate u_clock_gate_ticket (
    .clk         (clk),
    .enable      (ticket_enable),
    .test_enable (test_mode),
    .gated_clk   (ticket_clk)
  );

  always_ff @(posedge ticket_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        pending[b] <= '0;
        held[b]    <= '0;
      end
    end else if (sync_clear) begin
      for (int b = 0; b < 2; b++) begin
        pending[b] <= '0;
        held[b]    <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        pending[b] <= pending[b] + COUNT_WIDTH'(mb_start && lanes_set == 1'(b))
                                 - COUNT_WIDTH'(mb_drop && lanes_set == 1'(b))
                                 - COUNT_WIDTH'(lane_mb_done && lane_mb_set == 1'(b));
        if (flush_start) begin
          held[b] <= COUNT_WIDTH'(lane_mb_done && lane_mb_set == 1'(b));
        end else begin
          held[b] <= held[b] + COUNT_WIDTH'(lane_mb_done && lane_mb_set == 1'(b)) - COUNT_WIDTH'(released[b]);
        end
      end
    end
  end

  // Count a start that the broadcast unit made last cycle, which the counters take only now
  assign tickets         = pending[0] + pending[1] + held[0] + held[1] + COUNT_WIDTH'(mb_start);
  assign descriptor_free = (tickets < COUNT_WIDTH'(TICKETS));
  assign set_free[0]     = (lanes_set != 1'b0) && (pending[0] == '0) && (held[0] == '0);
  assign set_free[1]     = (lanes_set != 1'b1) && (pending[1] == '0) && (held[1] == '0);

  // Note the cycles in which the lanes write each set, so that the trace reads a set only between writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      bank_busy[0] <= write_next && (write_next_set == 1'b0) && !sync_clear;
      bank_busy[1] <= write_next && (write_next_set == 1'b1) && !sync_clear;
    end
  end

  // Take the queued winner into its context
  assign descriptor_enable = (queue_count != '0)
                             && ((context_state[0] == CONTEXT_EMPTY) || (context_state[1] == CONTEXT_EMPTY));

  trq_clock_gate u_clock_gate_descriptor (
    .clk         (clk),
    .enable      (descriptor_enable),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_set   <= '0;
      context_intra <= '0;
      for (int c = 0; c < 2; c++) begin
        context_lane[c]        <= '0;
        context_code[c]        <= '0;
        context_scale[c]       <= '0;
        context_bits[c]        <= '0;
        context_pairs[c]       <= '0;
        context_block_pairs[c] <= '0;
        context_block_last[c]  <= '0;
      end
    end else if (load) begin
      context_set[load_context]         <= queue_head.set;
      context_lane[load_context]        <= queue_head.lane;
      context_code[load_context]        <= queue_head.code;
      context_scale[load_context]       <= queue_head.scale;
      context_intra[load_context]       <= queue_head.intra;
      context_bits[load_context]        <= queue_head.bits;
      context_pairs[load_context]       <= queue_head.pairs;
      context_block_pairs[load_context] <= queue_head.block_pairs;
      context_block_last[load_context]  <= queue_head.block_last;
    end
  end

  // Find the record length, 25 + 19 bits a pair, in words and bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_stage_valid   <= 1'b0;
      length_stage_context <= 1'b0;
      length_bits          <= '0;
    end else if (sync_clear) begin
      length_stage_valid   <= 1'b0;
      length_stage_context <= 1'b0;
      length_bits          <= '0;
    end else begin
      length_stage_valid   <= load;
      length_stage_context <= load_context;
      length_bits          <= 14'd25 + queue_head.pairs * 14'd19;
    end
  end

  assign length_split = divide_24(length_bits);

  trq_clock_gate u_clock_gate_length (
    .clk         (clk),
    .enable      (length_stage_valid || descriptor_enable || sync_clear),
    .test_enable (test_mode),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_length_valid <= '0;
      for (int c = 0; c < 2; c++) begin
        context_length_word[c]   <= '0;
        context_length_offset[c] <= '0;
      end
    end else if (sync_clear) begin
      context_length_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load && load_context == 1'(c)) begin
          context_length_valid[c] <= 1'b0;
        end else if (length_stage_valid && length_stage_context == 1'(c)) begin
          context_length_valid[c]  <= 1'b1;
          context_length_word[c]   <= length_split[13:5];
          context_length_offset[c] <= length_split[4:0];
        end
      end
    end
  end

  // Choose the next record to reserve, in arrival order
  always_comb begin
    candidate_valid   = 1'b0;
    candidate_context = oldest;
    if (context_state[oldest] == CONTEXT_WAIT) begin
      candidate_valid   = !(record_request && request_context == oldest);
      candidate_context = oldest;
    end else if (context_state[!oldest] == CONTEXT_WAIT) begin
      candidate_valid   = !(record_request && request_context == !oldest);
      candidate_context = !oldest;
    end
  end

  // Take a length as it leaves the divider, to save a cycle
  always_comb begin
    if (length_stage_valid && length_stage_context == candidate_context) begin
      candidate_ready         = 1'b1;
      candidate_length_word   = length_split[13:5];
      candidate_length_offset = length_split[4:0];
    end else begin
      candidate_ready         = context_length_valid[candidate_context];
      candidate_length_word   = context_length_word[candidate_context];
      candidate_length_offset = context_length_offset[candidate_context];
    end
  end

  // Read the pattern off the blocks still to trace, which are all of them until the record is granted
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 6; k++) begin
        context_pattern[c][5-k] = context_blocks_left[c][k];
      end
    end
  end

  // Count idle cycles towards stuffing
  assign idle = (tickets == '0);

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
    end else if (sync_clear || flush_start) begin
      record_request       <= 1'b0;
      record_stuff         <= 1'b0;
    end else if (!record_request || record_grant) begin
      if (candidate_valid && candidate_ready) begin
        record_request       <= 1'b1;
        record_stuff         <= 1'b0;
      end else if (idle && idle_count == 5'(IDLE_CYCLES - 1)) begin
        record_request       <= 1'b1;
        record_stuff         <= 1'b1;
      end else begin
        record_request       <= 1'b0;
      end
    end
  end

  // Load the fields of a new request only while a context waits for one
  trq_clock_gate u_clock_gate_record (
    .clk         (clk),
    .enable      (((context_state[0] == CONTEXT_WAIT) || (context_state[1] == CONTEXT_WAIT))
                  && (!record_request || record_grant)),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_header        <= '0;
      record_length_word   <= '0;
      record_length_offset <= '0;
      record_pairs         <= '0;
      request_context      <= 1'b0;
    end else if (!sync_clear && !flush_start && (!record_request || record_grant)
                 && candidate_valid && candidate_ready) begin
      record_header        <= {context_code[candidate_context], context_pattern[candidate_context],
                               context_bits[candidate_context]};
      record_length_word   <= candidate_length_word;
      record_length_offset <= candidate_length_offset;
      record_pairs         <= context_pairs[candidate_context];
      request_context      <= candidate_context;
    end
  end

  // A grant lets the trace start in the same cycle
  assign granted[0] = record_grant && record_request && !record_stuff && request_context == 1'b0;
  assign granted[1] = record_grant && record_request && !record_stuff && request_context == 1'b1;

  // Find each context's next block and whether it may be taken
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lowest_block[c] = lowest(context_blocks_left[c]);
      takeable[c]     = (context_state[c] == CONTEXT_TRACE || granted[c]) && (context_blocks_left[c] != 6'd0)
                        && !context_priming[c];
    end
  end

  // Serve the oldest macroblock first in both slots, because the lanes wait for its set to free
  assign take_context = takeable[oldest] ? oldest : !oldest;
  assign take_ok      = takeable[0] || takeable[1];
  assign take_block   = lowest_block[take_context];
  assign take_count   = block_pairs(context_block_pairs[take_context], take_block);

  // Place the taken block's last pair from the record start
  assign take_start_word   = granted[take_context] ? record_start_word : context_start_word[take_context];
  assign take_start_offset = granted[take_context] ? record_start_offset : context_start_offset[take_context];
  assign take_end = add_position(take_start_word, take_start_offset,
                                 context_end_word[take_context], context_end_offset[take_context]);

  // Track the end of each context's next block, counted from the record start
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [5:0]  after;
      logic [13:0] length;
      after  = context_blocks_left[c] & (context_blocks_left[c] - 6'd1);
      length = pairs_length(block_pairs(context_block_pairs[c],
                                        context_priming[c] ? lowest_block[c] : lowest(after)));
      if (context_priming[c]) begin
        // Start the first block after the 25-bit header, one word and one bit
        context_end_next[c] = add_position(9'd1, 5'd1, length[13:5], length[4:0]);
      end else begin
        context_end_next[c] = add_position(context_end_word[c], context_end_offset[c], length[13:5], length[4:0]);
      end
    end
  end

  // Run the trace state while a context holds a macroblock or one waits in the queue. An empty context has no
  // blocks left and is not priming, so nothing here changes while the clock is stopped, and a queued macroblock
  // starts it again.
  assign context_enable = (context_state[0] != CONTEXT_EMPTY) || (context_state[1] != CONTEXT_EMPTY)
                          || (queue_count != '0) || sync_clear;

  trq_clock_gate u_clock_gate_context (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_priming <= '0;
      for (int c = 0; c < 2; c++) begin
        context_end_word[c]   <= '0;
        context_end_offset[c] <= '0;
      end
    end else if (sync_clear) begin
      context_priming <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load && load_context == 1'(c)) begin
          context_priming[c] <= 1'b1;
        end else if (context_priming[c] || (issue && !continuing && take_context == 1'(c))) begin
          context_priming[c]    <= 1'b0;
          context_end_word[c]   <= context_end_next[c][13:5];
          context_end_offset[c] <= context_end_next[c][4:0];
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

  // Read a bank only in a cycle that the lanes do not write it
  assign trace_set  = continuing ? slot_bank[turn] : context_set[take_context];
  assign issue      = (continuing || take_ok) && trace_credit && !bank_busy[trace_set] && !out_flush && !sync_clear;

  assign trace_read    = issue;
  assign trace_address = continuing ? next_address : block_last(context_block_last[take_context], take_block);

  // Run the two slots on alternate cycles
  assign slot_back = back_pair(slot_end_word[turn], slot_end_offset[turn]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (sync_clear) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  // Open each slot's clock in its own turn while it or a context has work, and for a flush or clear. A grant
  // counts as work because the trace may start in the cycle that it arrives.
  assign tracing = (context_state[0] == CONTEXT_TRACE) || (context_state[1] == CONTEXT_TRACE) || record_grant;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = ((slot_left[s] != 7'd0) || slot_inflight[s] || tracing)
                         && ((turn == 1'(s)) || sync_clear || out_flush);

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_context[s]    <= 1'b0;
        slot_bank[s]       <= 1'b0;
        slot_intra[s]      <= 1'b0;
        slot_last[s]       <= 1'b0;
        slot_first[s]      <= 1'b0;
        slot_lead[s]       <= 1'b0;
        slot_inflight[s]   <= 1'b0;
        slot_left[s]       <= '0;
        slot_lane[s]       <= '0;
        slot_scale[s]      <= '0;
        slot_tag[s]        <= '0;
        slot_address[s]    <= '0;
        slot_saved[s]      <= '0;
        slot_end_word[s]   <= '0;
        slot_end_offset[s] <= '0;
      end else if (sync_clear || flush_start) begin
        slot_inflight[s] <= 1'b0;
        slot_left[s]     <= '0;
      end else if (turn == 1'(s)) begin
        if (slot_inflight[s]) begin
          slot_saved[s] <= fresh_address;
        end

        slot_inflight[s] <= issue;

        if (issue) begin
          slot_address[s] <= trace_address;
          if (continuing) begin
            slot_left[s]       <= slot_left[s] - 7'd1;
            slot_end_word[s]   <= slot_back[13:5];
            slot_end_offset[s] <= slot_back[4:0];
            slot_last[s]       <= 1'b0;
            slot_first[s]      <= (slot_left[s] == 7'd1);
          end else begin
            slot_left[s]       <= take_count - 7'd1;
            slot_context[s]    <= take_context;
            slot_bank[s]       <= context_set[take_context];
            slot_lane[s]       <= context_lane[take_context];
            slot_scale[s]      <= context_scale[take_context];
            slot_intra[s]      <= context_intra[take_context];
            slot_tag[s]        <= granted[take_context] ? record_tag : context_tag[take_context];
            slot_end_word[s]   <= take_end[13:5];
            slot_end_offset[s] <= take_end[4:0];
            slot_last[s]       <= 1'b1;
            slot_first[s]      <= (take_count == 7'd1);
            slot_lead[s]       <= context_fresh[take_context];
          end
        end
      end
    end
  end

  // Free a context in the cycle its last read goes out
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      left_after[x]    = slot_left[x];
      context_after[x] = slot_context[x];
    end
    if (issue) begin
      left_after[turn]    = continuing ? slot_left[turn] - 7'd1 : take_count - 7'd1;
      context_after[turn] = continuing ? slot_context[turn] : take_context;
    end
    for (int c = 0; c < 2; c++) begin
      blocks_after[c] = context_blocks_left[c];
      if (issue && !continuing && take_context == 1'(c)) begin
        blocks_after[c] = context_blocks_left[c] & (context_blocks_left[c] - 6'd1);
      end
      busy_on[c] = ((left_after[0] != 7'd0) && (context_after[0] == 1'(c)))
                   || ((left_after[1] != 7'd0) && (context_after[1] == 1'(c)));
      trace_done[c] = (context_state[c] == CONTEXT_TRACE) && (blocks_after[c] == 6'd0) && !busy_on[c];
    end
  end

  // Move each context through wait, trace and empty
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      context_state_next[c] = context_state[c];
      if (flush_start) begin
        context_state_next[c] = CONTEXT_EMPTY;
      end else if (load && load_context == 1'(c)) begin
        context_state_next[c] = CONTEXT_WAIT;
      end else if (granted[c]) begin
        context_state_next[c] = CONTEXT_TRACE;
      end else if (trace_done[c]) begin
        context_state_next[c] = CONTEXT_EMPTY;
      end
      active_next[c] = (context_state_next[c] != CONTEXT_EMPTY);
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        context_state[c]       <= CONTEXT_EMPTY;
        context_blocks_left[c] <= '0;
      end
      context_fresh <= '0;
    end else if (sync_clear) begin
      for (int c = 0; c < 2; c++) begin
        context_state[c]       <= CONTEXT_EMPTY;
        context_blocks_left[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        context_state[c] <= context_state_next[c];
        if (load && load_context == 1'(c)) begin
          for (int k = 0; k < 6; k++) begin
            context_blocks_left[c][k] <= (queue_head.block_pairs[7*k +: 7] != 7'd0);
          end
        end else if (flush_start) begin
          context_blocks_left[c] <= '0;
        end else begin
          context_blocks_left[c] <= blocks_after[c];
        end

        // Note the first block taken, whose first pair in stream order carries the record header
        if (load && load_context == 1'(c)) begin
          context_fresh[c] <= 1'b1;
        end else if (issue && !continuing && take_context == 1'(c)) begin
          context_fresh[c] <= 1'b0;
        end
      end
    end
  end

  // Keep the granted record's place
  trq_clock_gate u_clock_gate_start (
    .clk         (clk),
    .enable      (record_grant && record_request && !record_stuff),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        context_start_word[c]   <= '0;
        context_start_offset[c] <= '0;
        context_tag[c]          <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (granted[c] && !sync_clear) begin
          context_start_word[c]   <= record_start_word;
          context_start_offset[c] <= record_start_offset;
          context_tag[c]          <= record_tag;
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
  assign pair_lead   = slot_lead[turn] && slot_first[turn];
  assign pair_word   = slot_back[13:5];
  assign pair_offset = slot_back[4:0];
  assign pair_scale  = slot_scale[turn];
  assign pair_intra  = slot_intra[turn];
  assign pair_record = slot_tag[turn];

  // A trace never reads a set in a cycle that the lanes write it
  assert property (@(posedge clk) disable iff (!rst_n) !trace_read || !bank_busy[trace_set]);

  // The places counted out to the broadcast unit always cover the queue
  assert property (@(posedge clk) disable iff (!rst_n) !(lane_mb_done && queue_count == COUNT_WIDTH'(DEPTH)));

endmodule
