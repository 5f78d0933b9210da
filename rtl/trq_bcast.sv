// Input FIFO read and lane broadcast

module trq_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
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
  input  logic        descriptor_free,
  input  logic        output_full,
  output logic        mb_start,
  output logic        mb_abort,
  output logic        mb_drop
);

  // A set takes another macroblock only while a whole one still fits behind the last
  localparam logic [9:0] LAST_BASE = 10'd128;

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
  logic [9:0]  set_base;
  logic [9:0]  address;
  logic        empty;
  logic        fetch_header;
  logic        fetch_last;
  logic        other_free;
  logic        fits;
  logic        start_ok;
  logic        start_set;
  logic        stall;
  logic        send_held;
  logic        send_fetch;
  logic        start;
  logic        abandon;
  logic        coefficient;
  logic        issue;
  logic        fetch_clk;
  logic        broadcast_load;
  logic        broadcast_clk;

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

  // Capture the macro output with nothing in between; it changes only in the cycle after a read
  trq_clock_gate u_clock_gate_fetch (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data <= '0;
    end else begin
      fetch_data <= ram_data;
    end
  end

  // Decode the fetched entry
  assign fetch_header = fetch_data[31];
  assign fetch_last   = fetch_data[26];

  // Place a new macroblock in the other set when it is free, else behind the last one. While a record
  // waits for room in the output FIFO, only a free set takes one, so that the receive port is held back
  // once both sets are held.
  assign other_free = set_free[!out_set];
  assign fits       = (set_base <= LAST_BASE) && !output_full;
  assign start_ok   = descriptor_free && (other_free || fits);
  assign start_set  = other_free ? !out_set : out_set;

  // Decide what leaves for the lanes
  assign stall       = fetch_valid && fetch_header && !mb_open && !start_ok;
  assign send_held   = held_valid && start_ok;
  assign start       = send_held || (fetch_valid && fetch_header && !mb_open && start_ok);
  assign abandon     = fetch_valid && fetch_header && mb_open;
  assign send_fetch  = fetch_valid && !stall && (fetch_header || coefficient);

  // Drop coefficients beyond the end of the set, which only a breach of the input rules can send,
  // so that the macroblocks before it in the set stay intact
  assign coefficient = fetch_valid && !fetch_header && mb_open && !address[9];

  // Read the next entry unless a header waits for a place
  assign empty       = (issue_pointer == write_pointer);
  assign issue       = !flush && !empty && !stall && (!held_valid || start_ok);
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

  // Hold a header until it has a place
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

  // Track the open macroblock and the bank addresses that the lanes fill. A receive flush abandons the
  // open macroblock, whose last word can no longer come, so that it does not hold back stuffing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_open  <= 1'b0;
      set_base <= '0;
      address  <= '0;
    end else if (sync_clear) begin
      mb_open  <= 1'b0;
      set_base <= '0;
      address  <= '0;
    end else if (flush) begin
      mb_open  <= 1'b0;
    end else begin
      if (start) begin
        mb_open <= 1'b1;
        if (start_set != out_set) begin
          set_base <= '0;
          address  <= '0;
        end else begin
          address  <= set_base;
        end
      end else if (abandon) begin
        address <= set_base;
      end else if (coefficient) begin
        address <= address + 10'd1;
        if (fetch_last) begin
          mb_open  <= 1'b0;
          set_base <= address + 10'd1;
        end
      end
    end
  end

  // Broadcast to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_set   <= 1'b0;
      mb_start  <= 1'b0;
      mb_abort  <= 1'b0;
      mb_drop   <= 1'b0;
    end else if (sync_clear) begin
      out_valid <= 1'b0;
      out_set   <= 1'b0;
      mb_start  <= 1'b0;
      mb_abort  <= 1'b0;
      mb_drop   <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      mb_start  <= 1'b0;
      mb_abort  <= mb_open;
      mb_drop   <= mb_open;
    end else begin
      out_valid <= send_held || send_fetch;
      mb_start  <= start;
      mb_abort  <= abandon;
      mb_drop   <= 1'b0;
      if (start) begin
        out_set <= start_set;
      end
    end
  end

  // Broadcast entry. The lanes read it only with out_valid, so its clock runs only where out_valid can
  // rise (a fetched or held entry) or a clear comes, and between words it keeps the last one sent.
  assign broadcast_load = fetch_valid | held_valid | sync_clear;

  trq_clock_gate u_clock_gate_broadcast (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_entry <= '0;
    end else if (sync_clear) begin
      out_entry <= '0;
    end else if (!flush) begin
      out_entry <= send_held ? {4'b1000, held_header, 21'd0} : fetch_data;
    end
  end

endmodule
