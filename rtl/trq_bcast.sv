// Input FIFO read and lane broadcast

module trq_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_clear,
  input  logic        flush,
  output logic        ram_read,
  output logic [8:0]  ram_address,
  input  logic [31:0] ram_data,
  input  logic [9:0]  write_pointer_gray,
  output logic [9:0]  read_pointer_gray,
  output logic        out_valid,
  output logic [31:0] out_entry,
  output logic        out_set,
  input  logic [1:0]  set_free,
  output logic        set_claim,
  output logic        set_claim_id,
  output logic        mb_abort
);

  logic [9:0]  write_gray_sync;
  logic [9:0]  write_pointer;
  logic [9:0]  issue_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  read_pointer_next;
  logic        read_pending;
  logic        fetch_valid;
  logic [31:0] fetch_data;
  logic        held_valid;
  logic [6:0]  held_header;
  logic        mb_open;
  logic        current_set;
  logic        empty;
  logic        fetch_header;
  logic        fetch_last;
  logic [1:0]  claim_mask;
  logic [1:0]  free_now;
  logic        free_any;
  logic        claim_id;
  logic        stall;
  logic        send_held;
  logic        send_fetch;
  logic        claim;
  logic        abandon;
  logic        issue;

  // Synchronize the write pointer and decode it
  trq_sync #(.WIDTH(10)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        write_pointer[i] <= ^(write_gray_sync >> i);
      end
    end
  end

  // Capture the macro output with nothing in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data <= '0;
    end else begin
      fetch_data <= ram_data;
    end
  end

  // Decode the fetched entry
  assign fetch_header = fetch_data[31];
  assign fetch_last   = fetch_data[26];

  // Mask the set claimed last cycle, which the selector has not yet marked
  assign claim_mask = set_claim ? (set_claim_id ? 2'b10 : 2'b01) : 2'b00;
  assign free_now   = set_free & ~claim_mask;
  assign free_any   = |free_now;
  assign claim_id   = ~free_now[0];

  // Decide what leaves for the lanes
  assign stall      = fetch_valid && fetch_header && !mb_open && !free_any;
  assign send_held  = held_valid && free_any;
  assign send_fetch = fetch_valid && !stall && (fetch_header || mb_open);
  assign abandon    = fetch_valid && fetch_header && mb_open;
  assign claim      = send_held || (fetch_valid && fetch_header && !mb_open && free_any);

  // Read the next entry unless a header waits for a bank set
  assign empty       = (issue_pointer == write_pointer);
  assign issue       = !flush && !empty && !stall && (!held_valid || free_any);
  assign ram_read    = issue;
  assign ram_address = issue_pointer[8:0];

  // Every fetched entry leaves the FIFO, whether sent, dropped or held
  assign read_pointer_next = read_pointer + {9'd0, fetch_valid};

  // Step the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer     <= '0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_pending      <= 1'b0;
      fetch_valid       <= 1'b0;
    end else if (sync_clear || flush) begin
      issue_pointer     <= '0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_pending      <= 1'b0;
      fetch_valid       <= 1'b0;
    end else begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_pending      <= issue;
      fetch_valid       <= read_pending && !stall;

      // Rewind behind a held header, since the entry read after it is cancelled
      if (stall) begin
        issue_pointer <= read_pointer_next;
      end else if (issue) begin
        issue_pointer <= issue_pointer + 10'd1;
      end
    end
  end

  // Hold a header until a bank set is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_header <= '0;
    end else if (sync_clear || flush) begin
      held_valid  <= 1'b0;
      held_header <= '0;
    end else if (stall) begin
      held_valid  <= 1'b1;
      held_header <= fetch_data[27:21];
    end else if (send_held) begin
      held_valid  <= 1'b0;
    end
  end

  // Track the open macroblock and its set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_open     <= 1'b0;
      current_set <= 1'b0;
    end else if (sync_clear) begin
      mb_open     <= 1'b0;
      current_set <= 1'b0;
    end else if (!flush) begin
      if (claim) begin
        mb_open     <= 1'b1;
        current_set <= claim_id;
      end else if (send_fetch && !fetch_header && fetch_last) begin
        mb_open     <= 1'b0;
      end
    end
  end

  // Broadcast to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_entry    <= '0;
      out_set      <= 1'b0;
      set_claim    <= 1'b0;
      set_claim_id <= 1'b0;
      mb_abort     <= 1'b0;
    end else if (sync_clear) begin
      out_valid    <= 1'b0;
      out_entry    <= '0;
      out_set      <= 1'b0;
      set_claim    <= 1'b0;
      set_claim_id <= 1'b0;
      mb_abort     <= 1'b0;
    end else if (flush) begin
      out_valid    <= 1'b0;
      set_claim    <= 1'b0;
      mb_abort     <= 1'b0;
    end else begin
      out_valid    <= send_held || send_fetch;
      out_entry    <= send_held ? {4'b1000, held_header, 21'd0} : fetch_data;
      out_set      <= claim ? claim_id : current_set;
      set_claim    <= claim;
      set_claim_id <= claim_id;
      mb_abort     <= abandon;
    end
  end

endmodule
