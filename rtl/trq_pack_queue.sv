// Field queue and writes to the output SRAM

module trq_pack_queue #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [8:0]  push_word,
  input  logic [4:0]  push_offset,
  input  logic [18:0] push_field,
  input  logic [2:0]  push_record,
  input  logic        push_lead,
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
  logic        entry_lead [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;

  logic [8:0]  head_word;
  logic [4:0]  head_offset;
  logic [18:0] head_field;
  logic        head_lead;

  logic        current_valid;
  logic        current_zero;
  logic [1:0]  current_kind;
  logic [8:0]  current_word;
  logic [4:0]  current_offset;
  logic [43:0] current_payload;
  logic [2:0]  current_record;
  logic [1:0]  current_index;

  logic [43:0] field_mask;
  logic [71:0] data_window;
  logic [71:0] mask_window;
  logic        second_word;
  logic        third_word;
  logic        current_final;
  logic        advance;
  logic [23:0] write_data;
  logic [23:0] write_mask;

  // Store pairs in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_word[i]   <= '0;
        entry_offset[i] <= '0;
        entry_field[i]  <= '0;
        entry_record[i] <= '0;
        entry_lead[i]   <= 1'b0;
      end
    end else if (push) begin
      entry_word[write_index]   <= push_word;
      entry_offset[write_index] <= push_offset;
      entry_field[write_index]  <= push_field;
      entry_record[write_index] <= push_record;
      entry_lead[write_index]   <= push_lead;
    end
  end

  // Read the oldest pair
  always_comb begin
    head_word   = '0;
    head_offset = '0;
    head_field  = '0;
    head_record = '0;
    head_lead   = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_WIDTH'(i)) begin
        head_word   = entry_word[i];
        head_offset = entry_offset[i];
        head_field  = entry_field[i];
        head_record = entry_record[i];
        head_lead   = entry_lead[i];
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
      current_valid   <= 1'b0;
      current_zero    <= 1'b0;
      current_kind    <= KIND_PAIR;
      current_word    <= '0;
      current_offset  <= '0;
      current_payload <= '0;
      current_record  <= '0;
      current_index   <= '0;
    end else if (clear) begin
      current_valid   <= 1'b0;
      current_index   <= '0;
    end else if (header_taken) begin
      current_valid   <= 1'b1;
      current_zero    <= header_zero;
      current_kind    <= KIND_HEADER;
      current_word    <= header_word;
      current_offset  <= header_offset;
      current_payload <= header_zero ? {19'd0, header_payload} : {header_payload, 19'd0};
      current_record  <= header_record;
      current_index   <= '0;
    end else if (advance) begin
      current_valid   <= pop;
      current_zero    <= 1'b0;
      current_kind    <= head_lead ? KIND_LEAD : KIND_PAIR;
      current_word    <= head_word;
      current_offset  <= head_offset;
      current_payload <= head_lead ? {head_header, head_field} : {head_field, 25'd0};
      current_record  <= head_record;
      current_index   <= '0;
    end else begin
      current_index   <= current_index + 2'd1;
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

  // Stuffing writes zeros to the end of its last word
  always_comb begin
    if (current_zero) begin
      write_data    = '0;
      write_mask    = (current_index == 2'd0) ? ({24{1'b1}} >> current_offset) : {24{1'b1}};
      current_final = (current_index == current_payload[1:0] - 2'd1);
    end else begin
      case (current_index)
        2'd0:    write_data = data_window[71:48];
        2'd1:    write_data = data_window[47:24];
        default: write_data = data_window[23:0];
      endcase
      case (current_index)
        2'd0:    write_mask = mask_window[71:48];
        2'd1:    write_mask = mask_window[47:24];
        default: write_mask = mask_window[23:0];
      endcase
      current_final = (current_index == 2'd2) || (current_index == 2'd1 && !third_word)
                      || (current_index == 2'd0 && !second_word);
    end
  end

  // Drive the SRAM write port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write         <= 1'b0;
      ram_address       <= '0;
      ram_data          <= '0;
      ram_mask          <= '0;
      field_done        <= 1'b0;
      field_done_record <= '0;
    end else if (clear) begin
      ram_write         <= 1'b0;
      field_done        <= 1'b0;
    end else begin
      ram_write         <= current_valid;
      ram_address       <= current_word + {7'd0, current_index};
      ram_data          <= {8'd0, write_data};
      ram_mask          <= {8'd0, write_mask};
      field_done        <= current_valid && current_final;
      field_done_record <= current_record;
    end
  end

  // Credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == (INDEX_WIDTH + 1)'(DEPTH)));

endmodule
