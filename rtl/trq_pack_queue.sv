// Field queue and writes to the output SRAM

module trq_pack_queue #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        push,
  input  logic [8:0]  push_word,
  input  logic [4:0]  push_offset,
  input  logic [18:0] push_field,
  input  logic [2:0]  push_record,
  input  logic        push_lead,
  input  logic        push_slot,
  input  logic        push_first,
  input  logic        header_valid,
  input  logic        header_zero,
  input  logic [8:0]  header_word,
  input  logic [4:0]  header_offset,
  input  logic [24:0] header_payload,
  input  logic [2:0]  header_record,
  output logic        header_taken,
  output logic [2:0]  head_record,
  input  logic [24:0] head_header,
  output logic        pop,
  output logic        field_done,
  output logic [2:0]  field_done_record,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [31:0] ram_data,
  output logic [31:0] ram_mask
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [1:0] KIND_PAIR   = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_LEAD   = 2'd2;

  logic [8:0]  entry_word [DEPTH];
  logic [4:0]  entry_offset [DEPTH];
  logic [18:0] entry_field [DEPTH];
  logic [2:0]  entry_record [DEPTH];
  // Hold the one-bit fields as vectors, since the comparison of the netlist with the RTL pairs the bits of a
  // one-bit array by name with its entries in the opposite order.
  logic [DEPTH-1:0] entry_lead;
  logic [DEPTH-1:0] entry_slot;
  logic [DEPTH-1:0] entry_first;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;

  logic [8:0]  head_word;
  logic [4:0]  head_offset;
  logic [18:0] head_field;
  logic        head_lead;
  logic        head_slot;
  logic        head_first;

  logic        current_valid;
  logic        current_zero;
  logic [1:0]  current_kind;
  logic [8:0]  current_word;
  logic [4:0]  current_offset;
  logic [43:0] current_payload;
  logic [2:0]  current_record;
  logic [1:0]  current_index;
  logic        current_slot;
  logic        current_first;
  logic        field_enable;
  logic        field_clk;
  logic        after_clear;

  // Hold both slots' kept words in one vector each, so that synthesis names their registers as the RTL does.
  // As two-entry arrays their names differed, and the comparison of the netlist with the RTL could pair them
  // neither by name nor by behaviour. Select a slot's part with a mux or a constant range: a part select at
  // current_slot*24 was read as another slot by the sign-off's RTL reader.
  logic [1:0]  kept_valid;
  logic [8:0]  kept_word [2];
  logic [47:0] kept_data;
  logic [47:0] kept_mask;
  logic        port_enable;
  logic        port_clk;

  logic [43:0] field_mask;
  logic [71:0] data_window;
  logic [71:0] mask_window;
  logic        second_word;
  logic        third_word;
  logic [1:0]  top_index;
  logic        pair_kind;
  logic        keep_low;
  logic        no_write;
  logic [1:0]  word_index;
  logic        merge;
  logic        current_final;
  logic        advance;
  logic [23:0] window_data;
  logic [23:0] window_mask;
  logic [23:0] write_data;
  logic [23:0] write_mask;

  // Store pairs in arrival order
  // Each entry is clocked only while the write index points at it. The index alone is the enable, rather than
  // the push from the run stage, because it comes straight from a register.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_index == INDEX_WIDTH'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word[i]   <= '0;
        entry_offset[i] <= '0;
        entry_field[i]  <= '0;
        entry_record[i] <= '0;
        entry_lead[i]   <= 1'b0;
        entry_slot[i]   <= 1'b0;
        entry_first[i]  <= 1'b0;
      end else if (push && write_index == INDEX_WIDTH'(i)) begin
        entry_word[i]   <= push_word;
        entry_offset[i] <= push_offset;
        entry_field[i]  <= push_field;
        entry_record[i] <= push_record;
        entry_lead[i]   <= push_lead;
        entry_slot[i]   <= push_slot;
        entry_first[i]  <= push_first;
      end
    end
  end

  // Read the oldest pair
  always_comb begin
    head_word   = '0;
    head_offset = '0;
    head_field  = '0;
    head_record = '0;
    head_lead   = 1'b0;
    head_slot   = 1'b0;
    head_first  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_WIDTH'(i)) begin
        head_word   = entry_word[i];
        head_offset = entry_offset[i];
        head_field  = entry_field[i];
        head_record = entry_record[i];
        head_lead   = entry_lead[i];
        head_slot   = entry_slot[i];
        head_first  = entry_first[i];
      end
    end
  end

  // Take a header or stuffing first, then the oldest pair, once the current field has its last write
  assign advance      = !current_valid || current_final;
  assign header_taken = advance && header_valid && !clear;
  assign pop          = advance && !header_valid && (count != '0) && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + {{INDEX_WIDTH{1'b0}}, push} - {{INDEX_WIDTH{1'b0}}, pop};
    end
  end

  // Load the next field, left-aligned: a pair, a lone header, or a header with the first pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_index <= '0;
    end else if (clear) begin
      current_valid <= 1'b0;
      current_index <= '0;
    end else if (header_taken) begin
      current_valid <= 1'b1;
      current_index <= '0;
    end else if (advance) begin
      current_valid <= pop;
      current_index <= '0;
    end else begin
      current_index <= current_index + 2'd1;
    end
  end

  // Note the cycle after a clear, in which the field copies the head entry at its reset index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_clear <= 1'b0;
    end else begin
      after_clear <= clear;
    end
  end

  // While no field is valid, the field registers copy the head entry in every cycle, and the copy of a lead
  // pair follows its record's header. The head changes only after a push or a clear, or for a lead pair after
  // a new reservation, so the gate also stays open while the copy is of a lead pair.
  assign field_enable = current_valid || header_valid || (count != '0) || after_clear
                        || (current_kind == KIND_LEAD);

  trq_clock_gate u_clock_gate_field (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (test_mode),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_zero    <= 1'b0;
      current_kind    <= KIND_PAIR;
      current_word    <= '0;
      current_offset  <= '0;
      current_payload <= '0;
      current_record  <= '0;
      current_slot    <= 1'b0;
      current_first   <= 1'b0;
    end else if (header_taken) begin
      current_zero    <= header_zero;
      current_kind    <= KIND_HEADER;
      current_word    <= header_word;
      current_offset  <= header_offset;
      current_payload <= header_zero ? {19'd0, header_payload} : {header_payload, 19'd0};
      current_record  <= header_record;
    end else if (advance && !clear) begin
      current_zero    <= 1'b0;
      current_kind    <= head_lead ? KIND_LEAD : KIND_PAIR;
      current_word    <= head_word;
      current_offset  <= head_offset;
      current_payload <= head_lead ? {head_header, head_field} : {head_field, 25'd0};
      current_record  <= head_record;
      current_slot    <= head_slot;
      current_first   <= head_first;
    end
  end

  // Shift the field to its bit offset across three words
  always_comb begin
    case (current_kind)
      KIND_HEADER: field_mask = {{25{1'b1}}, 19'd0};
      KIND_LEAD:   field_mask = {44{1'b1}};
      default:     field_mask = {{19{1'b1}}, 25'd0};
    endcase
  end

  assign data_window = {current_payload, 28'd0} >> current_offset;
  assign mask_window = {field_mask, 28'd0} >> current_offset;
  assign second_word = (mask_window[47:24] != 24'd0);
  assign third_word  = (mask_window[23:0] != 24'd0);
  assign top_index   = third_word ? 2'd2 : {1'b0, second_word};

  // Each slot's pairs arrive from the end of a block backwards, so a pair ends where the slot's last one
  // began. Keep a pair's lowest word for the slot's next pair, unless the pair starts that word or is its
  // block's first, so that each word is written once.
  assign pair_kind  = (current_kind != KIND_HEADER);
  assign keep_low   = pair_kind && !current_first && (current_offset != 5'd0);
  assign no_write   = keep_low && (top_index == 2'd0);
  assign word_index = current_index + {1'b0, keep_low};
  assign merge      = pair_kind && kept_valid[current_slot] && (word_index == top_index);

  // Pick the word to write
  always_comb begin
    case (word_index)
      2'd0:    window_data = data_window[71:48];
      2'd1:    window_data = data_window[47:24];
      default: window_data = data_window[23:0];
    endcase
    case (word_index)
      2'd0:    window_mask = mask_window[71:48];
      2'd1:    window_mask = mask_window[47:24];
      default: window_mask = mask_window[23:0];
    endcase
  end

  // Form the write, merging the kept word into the top one. Stuffing writes zeros to the end of its last word.
  always_comb begin
    if (current_zero) begin
      write_data    = '0;
      write_mask    = (current_index == 2'd0) ? ({24{1'b1}} >> current_offset) : {24{1'b1}};
      current_final = (current_index == current_payload[1:0] - 2'd1);
    end else if (merge) begin
      write_data    = window_data | (current_slot ? kept_data[47:24] : kept_data[23:0]);
      write_mask    = window_mask | (current_slot ? kept_mask[47:24] : kept_mask[23:0]);
      current_final = 1'b1;
    end else begin
      write_data    = window_data;
      write_mask    = window_mask;
      current_final = no_write || (word_index == top_index);
    end
  end

  // Keep each slot's lowest word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else if (clear) begin
      kept_valid <= '0;
    end else if (current_valid && current_final && pair_kind) begin
      kept_valid[current_slot] <= keep_low;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_kept
    logic kept_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (current_valid && pair_kind && current_slot == 1'(s)),
      .test_enable (test_mode),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_word[s]          <= '0;
        kept_data[s*24 +: 24] <= '0;
        kept_mask[s*24 +: 24] <= '0;
      end else if (!clear && current_valid && current_final && pair_kind && current_slot == 1'(s)) begin
        kept_word[s] <= current_word;
        if (no_write && kept_valid[s]) begin
          kept_data[s*24 +: 24] <= data_window[71:48] | kept_data[s*24 +: 24];
          kept_mask[s*24 +: 24] <= mask_window[71:48] | kept_mask[s*24 +: 24];
        end else begin
          kept_data[s*24 +: 24] <= data_window[71:48];
          kept_mask[s*24 +: 24] <= mask_window[71:48];
        end
      end
    end
  end

  // Drive the SRAM write port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write  <= 1'b0;
      field_done <= 1'b0;
    end else if (clear) begin
      ram_write  <= 1'b0;
      field_done <= 1'b0;
    end else begin
      ram_write  <= current_valid && !no_write;
      field_done <= current_valid && current_final;
    end
  end

  // The address, data and mask registers load in every cycle but change only after the field, a kept word or
  // a clear changed, so their gate opens a cycle after the field's gate or a clear. It also opens in the first
  // cycle after reset, since the mask that the reset field gives is not the mask's reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b1;
    end else begin
      port_enable <= field_enable || clear;
    end
  end

  trq_clock_gate u_clock_gate_port (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_address       <= '0;
      ram_data          <= '0;
      ram_mask          <= '0;
      field_done_record <= '0;
    end else if (!clear) begin
      ram_address       <= current_word + {7'd0, word_index};
      ram_data          <= {8'd0, write_data};
      ram_mask          <= {8'd0, write_mask};
      field_done_record <= current_record;
    end
  end

  // Credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == (INDEX_WIDTH + 1)'(DEPTH)));

  // A kept word is always the top word of the same slot's next pair
  assert property (@(posedge clk) disable iff (!rst_n)
                   (current_valid && pair_kind && kept_valid[current_slot])
                   |-> (kept_word[current_slot] == current_word + {7'd0, top_index}));

endmodule
