// Output record packer

module trq_pack #(
  parameter int DEPTH = 12,
  parameter int TRACKERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sync_clear,
  input  logic        out_flush,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [31:0] ram_data,
  output logic [31:0] ram_mask,
  output logic [9:0]  write_pointer_gray,
  input  logic [9:0]  read_pointer_gray,
  output logic        record_done,
  output logic        output_full,
  input  logic        record_request,
  input  logic        record_stuff,
  input  logic [24:0] record_header,
  input  logic [8:0]  record_length_word,
  input  logic [4:0]  record_length_offset,
  input  logic [8:0]  record_pairs,
  output logic        record_grant,
  output logic [8:0]  record_start_word,
  output logic [4:0]  record_start_offset,
  output logic [2:0]  record_tag,
  input  logic        trace_read,
  output logic        trace_credit,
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
  input  logic [2:0]  pair_record
);

  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);

  logic        clear;
  logic [9:0]  read_gray_sync;
  logic [9:0]  read_pointer;
  logic [9:0]  position_word;
  logic [4:0]  position_offset;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;

  logic [9:0]  tracker_count [TRACKERS];
  logic [9:0]  tracker_end [TRACKERS];
  logic [TRACKERS-1:0] tracker_record;
  logic [24:0] tracker_header [TRACKERS];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  used;
  logic [9:0]  published;
  logic [9:0]  gray_step;

  logic        header_valid;
  logic        header_zero;
  logic        header_taken;
  logic [8:0]  header_word;
  logic [4:0]  header_offset;
  logic [24:0] header_payload;
  logic [2:0]  header_record;
  logic [2:0]  head_record;
  logic        lone_header;

  logic        field_valid;
  logic [8:0]  field_word;
  logic [4:0]  field_offset;
  logic [18:0] field;
  logic [2:0]  field_record;
  logic        field_lead;
  logic        field_slot;
  logic        field_first;
  logic        pop;
  logic        field_done;
  logic [2:0]  field_done_record;

  logic [5:0]  offset_sum;
  logic        offset_carry;
  logic [9:0]  record_end_word;
  logic [4:0]  record_end_offset;
  logic [9:0]  stuff_end_word;
  logic [9:0]  end_word;
  logic [4:0]  end_offset;
  logic [9:0]  end_entries;
  logic [9:0]  occupancy;
  logic        room;
  logic        can_allocate;
  logic        grant;
  logic        allocate;
  logic        publish;
  logic        request_pending;
  logic        reserve_clk;
  logic        header_clk;

  assign clear = sync_clear || out_flush;

  // Synchronize the transmit read pointer and decode it
  trq_sync #(.WIDTH(10)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        read_pointer[i] <= ^(read_gray_sync >> i);
      end
    end
  end

  // Find where the requested record or stuffing would end
  assign offset_sum        = {1'b0, position_offset} + {1'b0, record_length_offset};
  assign offset_carry      = (offset_sum >= 6'd24);
  assign record_end_word   = position_word + {1'b0, record_length_word} + {9'd0, offset_carry};
  assign record_end_offset = offset_carry ? offset_sum[4:0] - 5'd24 : offset_sum[4:0];

  // Run stuffing into the next word when five bits do not fit
  always_comb begin
    if (position_offset == 5'd0) begin
      stuff_end_word = position_word;
    end else if (position_offset > 5'd19) begin
      stuff_end_word = position_word + 10'd2;
    end else begin
      stuff_end_word = position_word + 10'd1;
    end
  end

  assign end_word    = record_stuff ? stuff_end_word : record_end_word;
  assign end_offset  = record_stuff ? 5'd0 : record_end_offset;
  assign end_entries = end_word + {9'd0, end_offset != 5'd0};
  assign occupancy   = end_entries - read_pointer;
  assign room        = (occupancy <= 10'd512);

  // Tell the broadcast unit that a record waits for room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_full <= 1'b0;
    end else begin
      output_full <= !clear && record_request && !record_stuff && !room;
    end
  end

  // Reserve records in request order while trackers last
  assign can_allocate = !clear && !record_grant && !header_valid && (used != 4'(TRACKERS));
  assign grant        = can_allocate && record_request && room;
  assign allocate     = grant && !(record_stuff && position_offset == 5'd0);

  // Write a header alone only for stuffing and for a record without pairs; else its first pair takes it
  assign lone_header = record_stuff || (record_pairs == 9'd0);

  // Open the reservation gates only while a request waits, since only a grant or a clear changes them
  assign request_pending = record_request && !record_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_grant <= 1'b0;
    end else if (clear) begin
      record_grant <= 1'b0;
    end else begin
      record_grant <= grant;
    end
  end

  trq_clock_gate u_clock_gate_reserve (
    .clk         (clk),
    .enable      (request_pending || clear),
    .test_enable (test_mode),
    .gated_clk   (reserve_clk)
  );

  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_start_word   <= '0;
      record_start_offset <= '0;
      record_tag          <= '0;
      position_word       <= '0;
      position_offset     <= '0;
    end else if (clear) begin
      position_word       <= '0;
      position_offset     <= '0;
    end else if (grant) begin
      record_start_word   <= position_word[8:0];
      record_start_offset <= position_offset;
      record_tag          <= tail;
      position_word       <= end_word;
      position_offset     <= end_offset;
    end
  end

  // Hold the header or stuffing until the writes take it, ahead of any queued pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (clear) begin
      header_valid <= 1'b0;
    end else if (allocate && lone_header) begin
      header_valid <= 1'b1;
    end else if (header_taken) begin
      header_valid <= 1'b0;
    end
  end

  trq_clock_gate u_clock_gate_header (
    .clk         (clk),
    .enable      (request_pending),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_zero    <= 1'b0;
      header_word    <= '0;
      header_offset  <= '0;
      header_payload <= '0;
      header_record  <= '0;
    end else if (!clear && allocate && lone_header) begin
      header_zero    <= record_stuff;
      header_word    <= position_word[8:0];
      header_offset  <= position_offset;
      header_record  <= tail;
      header_payload <= record_stuff ? {23'd0, stuff_end_word[1:0] - position_word[1:0]} : record_header;
    end
  end

  // Form each pair's run and level
  trq_pack_run u_run (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (clear),
    .pair_valid   (pair_valid),
    .pair_slot    (pair_slot),
    .pair_entry   (pair_entry),
    .pair_choice  (pair_choice),
    .pair_last    (pair_last),
    .pair_first   (pair_first),
    .pair_lead    (pair_lead),
    .pair_word    (pair_word),
    .pair_offset  (pair_offset),
    .pair_scale   (pair_scale),
    .pair_intra   (pair_intra),
    .pair_record  (pair_record),
    .field_valid  (field_valid),
    .field_word   (field_word),
    .field_offset (field_offset),
    .field        (field),
    .field_lead   (field_lead),
    .field_slot   (field_slot),
    .field_first  (field_first),
    .field_record (field_record)
  );

  // Queue the pairs and write every field
  trq_pack_queue #(.DEPTH(DEPTH)) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clear             (clear),
    .push              (field_valid),
    .push_word         (field_word),
    .push_offset       (field_offset),
    .push_field        (field),
    .push_record       (field_record),
    .push_lead         (field_lead),
    .push_slot         (field_slot),
    .push_first        (field_first),
    .header_valid      (header_valid),
    .header_zero       (header_zero),
    .header_word       (header_word),
    .header_offset     (header_offset),
    .header_payload    (header_payload),
    .header_record     (header_record),
    .header_taken      (header_taken),
    .head_record       (head_record),
    .head_header       (tracker_header[head_record]),
    .pop               (pop),
    .field_done        (field_done),
    .field_done_record (field_done_record),
    .ram_write         (ram_write),
    .ram_address       (ram_address),
    .ram_data          (ram_data),
    .ram_mask          (ram_mask)
  );

  // Count queue places not yet promised to a read
  assign credits_next = credits - CREDIT_WIDTH'(trace_read) + CREDIT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits      <= CREDIT_WIDTH'(DEPTH);
      trace_credit <= 1'b1;
    end else if (clear) begin
      credits      <= CREDIT_WIDTH'(DEPTH);
      trace_credit <= 1'b1;
    end else begin
      credits      <= credits_next;
      trace_credit <= (credits_next != '0);
    end
  end

  // Track each reservation until its last field is written
  assign publish = (used != 4'd0) && (tracker_count[head] == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (allocate) begin
        tail <= (tail == 3'(TRACKERS - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (publish) begin
        head <= (head == 3'(TRACKERS - 1)) ? 3'd0 : head + 3'd1;
      end
      used <= used + {3'd0, allocate} - {3'd0, publish};
    end
  end

  // Clock each tracker's reservation only while a request waits for it, and its count also when a field of
  // its record is written
  for (genvar t = 0; t < TRACKERS; t++) begin : gen_tracker
    logic tracker_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (request_pending && tail == 3'(t)),
      .test_enable (test_mode),
      .gated_clk   (tracker_clk)
    );

    always_ff @(posedge tracker_clk or negedge rst_n) begin
      if (!rst_n) begin
        tracker_end[t]    <= '0;
        tracker_record[t] <= 1'b0;
        tracker_header[t] <= '0;
      end else if (!clear && allocate && tail == 3'(t)) begin
        tracker_end[t]    <= end_word;
        tracker_record[t] <= !record_stuff;
        tracker_header[t] <= record_header;
      end
    end
  end

  for (genvar t = 0; t < TRACKERS; t++) begin : gen_count
    logic count_clk;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((request_pending && tail == 3'(t)) || (field_done && field_done_record == 3'(t))),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        tracker_count[t] <= '0;
      end else if (!clear) begin
        if (field_done && field_done_record == 3'(t)) begin
          tracker_count[t] <= tracker_count[t] - 10'd1;
        end
        if (allocate && tail == 3'(t)) begin
          tracker_count[t] <= lone_header ? 10'd1 : {1'b0, record_pairs};
        end
      end
    end
  end

  // Publish in record order and walk the Gray pointer towards it one entry a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published          <= '0;
      gray_step          <= '0;
      write_pointer_gray <= '0;
      record_done        <= 1'b0;
    end else if (clear) begin
      published          <= '0;
      gray_step          <= '0;
      write_pointer_gray <= '0;
      record_done        <= 1'b0;
    end else begin
      record_done <= publish && tracker_record[head];
      if (publish) begin
        published <= tracker_end[head];
      end
      if (gray_step != published) begin
        gray_step          <= gray_step + 10'd1;
        write_pointer_gray <= (gray_step + 10'd1) ^ ((gray_step + 10'd1) >> 1);
      end
    end
  end

  // Check that the crossing pointer changes one bit at a time outside a flush
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(clear) |-> $countones(write_pointer_gray ^ $past(write_pointer_gray)) <= 1);

endmodule
