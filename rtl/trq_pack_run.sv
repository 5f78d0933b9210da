// Level and run of each traced pair

module trq_pack_run (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        pair_valid,
  input  logic        pair_slot,
  input  logic [25:0] pair_entry,
  input  logic        pair_choice,
  input  logic        pair_last,
  input  logic        pair_first,
  input  logic        pair_lead,
  input  logic [8:0]  pair_word,
  input  logic [4:0]  pair_offset,
  input  logic [6:0]  pair_scale,
  input  logic        pair_intra,
  input  logic [2:0]  pair_record,
  output logic        field_valid,
  output logic [8:0]  field_word,
  output logic [4:0]  field_offset,
  output logic [18:0] field,
  output logic        field_lead,
  output logic        field_slot,
  output logic        field_first,
  output logic [2:0]  field_record
);

  localparam int TAG_WIDTH = 29;

  logic        word_valid;
  logic        word_slot;
  logic [25:0] word_entry;
  logic        word_choice;
  logic        word_last;
  logic        word_first;
  logic        word_lead;
  logic [8:0]  word_word;
  logic [4:0]  word_offset;
  logic [6:0]  word_scale;
  logic        word_intra;
  logic [2:0]  word_record;

  logic        dc;
  logic [7:0]  weight;
  logic [6:0]  scale;
  logic        choice;
  logic [TAG_WIDTH-1:0] in_tag;
  logic [TAG_WIDTH-1:0] out_tag;
  logic        out_valid;
  logic [10:0] out_level_low;
  logic [14:0] out_step;

  logic        tag_slot;
  logic [2:0]  tag_record;
  logic [4:0]  tag_offset;
  logic [8:0]  tag_word;
  logic        tag_choice;
  logic        tag_sign;
  logic        tag_first;
  logic        tag_lead;
  logic        tag_last;
  logic [5:0]  tag_position;
  logic [10:0] magnitude;
  logic [11:0] level;

  logic [1:0]  held_valid;
  logic [11:0] held_level [2];
  logic [5:0]  held_position [2];
  logic [1:0]  held_first;
  logic [1:0]  held_lead;
  logic [1:0]  held_last;
  logic [8:0]  held_word [2];
  logic [4:0]  held_offset [2];
  logic [2:0]  held_record [2];

  logic        by_arrival;
  logic        emit;
  logic        emit_slot;
  logic [5:0]  run;
  logic [8:0]  start_word;
  logic [4:0]  start_offset;

  // Register each word as it returns from the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_slot   <= 1'b0;
      word_entry  <= '0;
      word_choice <= 1'b0;
      word_last   <= 1'b0;
      word_first  <= 1'b0;
      word_lead   <= 1'b0;
      word_word   <= '0;
      word_offset <= '0;
      word_scale  <= '0;
      word_intra  <= 1'b0;
      word_record <= '0;
    end else if (clear) begin
      word_valid  <= 1'b0;
    end else begin
      word_valid  <= pair_valid;
      word_slot   <= pair_slot;
      word_entry  <= pair_entry;
      word_choice <= pair_choice;
      word_last   <= pair_last;
      word_first  <= pair_first;
      word_lead   <= pair_lead;
      word_word   <= pair_word;
      word_offset <= pair_offset;
      word_scale  <= pair_scale;
      word_intra  <= pair_intra;
      word_record <= pair_record;
    end
  end

  // Send intra DC through with a step of 16, which returns its magnitude. The requantizer clamps 2047
  // to 2046, so the level choice puts back the last unit.
  assign dc     = word_intra && (word_entry[5:0] == 6'd0);
  assign weight = dc ? 8'd16 : word_entry[25:18];
  assign scale  = dc ? 7'd1 : word_scale;
  assign choice = dc ? (word_entry[17:7] == 11'd2047) : word_choice;

  // Requantize with the winner's scale
  assign in_tag = {word_slot, word_record, word_offset, word_word, choice, word_entry[6], word_first, word_lead,
                   word_last, word_entry[5:0]};

  trq_requant #(.TAG_WIDTH(TAG_WIDTH)) u_requant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .sync_clear    (clear),
    .in_valid      (word_valid),
    .in_magnitude  (word_entry[17:7]),
    .in_weight     (weight),
    .in_scale      (scale),
    .in_intra      (word_intra),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_level_low (out_level_low),
    .out_step      (out_step),
    .out_tag       (out_tag)
  );

  // Sign the chosen level
  assign {tag_slot, tag_record, tag_offset, tag_word, tag_choice, tag_sign, tag_first, tag_lead, tag_last,
          tag_position} = out_tag;

  assign magnitude = out_level_low + {10'd0, tag_choice};
  assign level     = tag_sign ? -{1'b0, magnitude} : {1'b0, magnitude};

  // Release a held pair when its slot brings the previous coefficient
  assign by_arrival = out_valid && held_valid[tag_slot];

  // A block's first pair needs no successor, so it leaves in a cycle that no arrival takes
  always_comb begin
    emit      = 1'b0;
    emit_slot = 1'b0;
    if (by_arrival) begin
      emit      = 1'b1;
      emit_slot = tag_slot;
    end else if (held_valid[0] && held_first[0]) begin
      emit      = 1'b1;
      emit_slot = 1'b0;
    end else if (held_valid[1] && held_first[1]) begin
      emit      = 1'b1;
      emit_slot = 1'b1;
    end
  end

  // Count the zeros back to the previous coefficient, or to the block start
  assign run = held_first[emit_slot] ? held_position[emit_slot]
                                     : held_position[emit_slot] - tag_position - 6'd1;

  // Hold one pair per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (clear) begin
      held_valid <= '0;
    end else begin
      if (emit) begin
        held_valid[emit_slot] <= 1'b0;
      end
      if (out_valid) begin
        held_valid[tag_slot] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_held
    logic held_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (out_valid && tag_slot == 1'(s)),
      .test_enable (test_mode),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_level[s]    <= '0;
        held_position[s] <= '0;
        held_first[s]    <= 1'b0;
        held_lead[s]     <= 1'b0;
        held_last[s]     <= 1'b0;
        held_word[s]     <= '0;
        held_offset[s]   <= '0;
        held_record[s]   <= '0;
      end else if (!clear && out_valid && tag_slot == 1'(s)) begin
        held_level[s]    <= level;
        held_position[s] <= tag_position;
        held_first[s]    <= tag_first;
        held_lead[s]     <= tag_lead;
        held_last[s]     <= tag_last;
        held_word[s]     <= tag_word;
        held_offset[s]   <= tag_offset;
        held_record[s]   <= tag_record;
      end
    end
  end

  // Place a record's first pair at the record start, 25 bits back, since the header goes out with it
  assign start_word   = held_word[emit_slot] - ((held_offset[emit_slot] == 5'd0) ? 9'd2 : 9'd1);
  assign start_offset = (held_offset[emit_slot] == 5'd0) ? 5'd23 : held_offset[emit_slot] - 5'd1;

  // Form the pair
  assign field_valid  = emit && !clear;
  assign field        = {held_last[emit_slot], run, held_level[emit_slot]};
  assign field_lead   = held_lead[emit_slot];
  assign field_slot   = emit_slot;
  assign field_first  = held_first[emit_slot];
  assign field_word   = held_lead[emit_slot] ? start_word : held_word[emit_slot];
  assign field_offset = held_lead[emit_slot] ? start_offset : held_offset[emit_slot];
  assign field_record = held_record[emit_slot];

endmodule
