// Papakura-TRQ chip testbench

`timescale 1ns/1ps

module trq_chip_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int MAX_SEGMENTS = 1024;
  localparam int MAX_RECORDS = 1 << 17;
  localparam int MAX_CANDIDATES = 64;
  localparam int WORD_BITS = 24;

  localparam real RX_PERIOD = 10.0;
  localparam real TX_PERIOD = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_GAP = 200.0;
  localparam real DRIVE_DELAY = 1.5;
  localparam real SAMPLE_LEAD = 0.1;
  localparam real RESET_PULSE = 120.0;
  localparam real STALL_LIMIT = 200000.0;
  localparam real SEGMENT_LIMIT = 1000000.0;
  localparam real TAIL_TIME = 3000.0;

  localparam int BOUNDARY_RECEIVE = 1;
  localparam int BOUNDARY_MARKER = 2;
  localparam int BOUNDARY_CHIP = 3;
  localparam int BOUNDARY_TRANSMIT = 4;

  localparam int PARSE_START = 0;
  localparam int PARSE_RECORD = 1;
  localparam int PARSE_MARKER = 2;

  localparam int CANDIDATE_ALIVE = 0;
  localparam int CANDIDATE_DEAD = 1;
  localparam int CANDIDATE_DONE = 2;
  localparam int CANDIDATE_CUT = 3;

  localparam int MARK_WINDOW = 0;
  localparam int MARK_TRAFFIC = 1;
  localparam int MARK_IDLE = 2;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h48;
  localparam logic [6:0] ADDRESS_STATUS = 7'h49;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h4A;

  // chip ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = $test$plusargs("test_mode=1") ? 1'b1 : 1'b0;
  logic scan_en = 1'b0;
  logic spare = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_valid = 1'b0;
  logic [23:0] rx_data = 24'h0;
  logic tx_clk = 1'b0;
  logic tx_ready = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire irq;
  wire rx_almost_full;
  wire tx_valid;
  wire [23:0] tx_data;
  wire spi_miso;

  trq_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .irq(irq),
    .rx_clk(rx_clk),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_almost_full(rx_almost_full),
    .tx_clk(tx_clk),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spare(spare)
  );

  // run settings
  string case_name;
  int seed = 1;
  real core_period = 8.6957;
  real run_limit_us = 5000.0;
  bit test_clock_on = 1'b0;

  // case files
  logic [31:0] stim [0:STIM_DEPTH-1];
  logic [31:0] expect_words [0:EXPECT_DEPTH-1];
  int segment_total;
  int segment_size [0:MAX_SEGMENTS-1];
  int segment_first [0:MAX_SEGMENTS-1];
  int segment_kind [0:MAX_SEGMENTS-1];
  int record_total;
  int record_length [0:MAX_RECORDS-1];
  int record_word [0:MAX_RECORDS-1];

  // run state
  bit started = 1'b0;
  bit failed = 1'b0;
  bit finished = 1'b0;
  realtime last_progress = 0.0;
  longint core_cycles = 0;
  int issued_segment = 0;
  int command_index = -1;
  int segment_records_sent = 0;
  bit receive_dropping = 1'b0;
  int marker_target = 0;
  int marker_segment = 0;

  // receive host
  logic [23:0] rx_next = 24'h0;
  bit rx_pending = 1'b0;
  bit rx_forced = 1'b0;
  logic host_stop_meta = 1'b1;
  logic host_stop = 1'b1;
  int rx_words_sent = 0;
  int rx_edges_after_reset = 0;
  logic [31:0] rx_random = 32'h1;

  // throughput window
  bit window_open = 1'b0;
  string window_figure = "rx_throughput_pct";
  longint window_cycles = 0;
  longint window_words = 0;
  bit host_held_seen = 1'b0;

  // traffic and idle marks
  bit traffic_armed = 1'b0;
  bit receive_quiet = 1'b0;
  realtime last_transfer_at = 0.0;

  // transmit sink
  event tx_sample;
  int ready_policy = 1;
  int ready_stretch = 0;
  logic ready_level = 1'b1;
  logic [31:0] tx_random = 32'h1;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [23:0] previous_data = 24'h0;
  bit tx_reset_seen = 1'b1;
  int tx_edges_after_reset = 0;
  int tx_hold_exempt = 0;

  // SPI host
  logic [15:0] irq_enable = 16'h0;
  bit spi_busy = 1'b0;
  realtime spi_free_at = 0.0;
  bit spi_arm_watch = 1'b0;

  // soft reset watch
  bit reset_watch = 1'b0;
  bit watch_full_seen = 1'b0;
  bit watch_idle_seen = 1'b0;

  // stream checker
  logic [23:0] stream_words [$];
  int stream_stamps [$];
  int stream_base = 0;
  int parse_position = 0;
  int record_start = 0;
  int parse_state = PARSE_START;
  int current_segment = 0;
  int current_record = 0;
  bit tail_open = 1'b0;
  bit tail_started = 1'b0;
  int tail_records = 0;
  bit flushing = 1'b0;
  int candidate_count = 0;
  int candidate_segment [0:MAX_CANDIDATES-1];
  int candidate_record [0:MAX_CANDIDATES-1];
  int candidate_checked [0:MAX_CANDIDATES-1];
  int candidate_status [0:MAX_CANDIDATES-1];
  int candidate_cut [0:MAX_CANDIDATES-1];
  int words_received = 0;
  int records_checked = 0;
  int stuffing_seen = 0;
  int markers_seen = 0;

  function automatic void fail(string reason);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("%t  error: %s", $realtime, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void note_progress();
    last_progress = $realtime;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // clocks

  // In test mode the chip runs every tree from core_clk, so the hosts follow it and the other clock pins stay low
  wire rx_host_clk = test_mode ? core_clk : rx_clk;
  wire tx_host_clk = test_mode ? core_clk : tx_clk;

  // Sample the transmit port just ahead of each edge, so no update at the edge can race the sink
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    wait (!test_mode || test_clock_on);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0 - SAMPLE_LEAD);
      if (test_mode)
        -> tx_sample;
      #(SAMPLE_LEAD);
    end
  end

  initial begin
    #3.7;
    while (!test_mode) begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  initial begin
    #6.1;
    while (!test_mode) begin
      tx_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_clk = 1'b0;
      #(TX_PERIOD / 2.0 - SAMPLE_LEAD);
      -> tx_sample;
      #(SAMPLE_LEAD);
    end
  end

  always @(posedge core_clk) begin
    if (started) begin
      core_cycles++;
      if (rst_n === 1'b1) begin
        if ($isunknown(irq))
          fail("irq is unknown");
        if ($isunknown(rx_almost_full))
          fail("rx_almost_full is unknown");
        if ($isunknown(tx_valid))
          fail("tx_valid is unknown");
        if ($isunknown(spi_miso))
          fail("spi_miso is unknown");
      end
    end
  end

  // watchdog

  initial begin
    void'($value$plusargs("limit_us=%f", run_limit_us));
    #(run_limit_us * 1000.0);
    report_stopped_mismatch();
    fail($sformatf("time limit of %0.0f us reached", run_limit_us));
  end

  always #10000.0 begin
    if (started && !finished && $realtime - last_progress > STALL_LIMIT) begin
      report_stopped_mismatch();
      fail($sformatf("no progress for %0.0f us %s: %0d words sent, %0d received, next record %0d of segment %0d",
                     STALL_LIMIT / 1000.0, stim[command_index] === 32'hFFFFFFFF ? "after the last command" :
                     $sformatf("in command %0d (%08h)", command_index, stim[command_index]), rx_words_sent,
                     words_received, current_record, current_segment));
    end
  end

  // receive host

  // Sample the host's synchronizer before it moves, as a host flop would
  always @(posedge rx_host_clk) begin
    logic send;
    logic [23:0] word;
    send = rx_pending && (host_stop === 1'b0 || rx_forced);
    host_stop_meta <= rx_almost_full;
    host_stop <= host_stop_meta;

    // check almost-full around resets
    if (started) begin
      if (rst_n !== 1'b1) begin
        rx_edges_after_reset = 0;
        if (rx_almost_full !== 1'b1)
          fail("rx_almost_full is low while rst_n is low");
      end
      else begin
        if (rx_edges_after_reset < 2 && rx_almost_full !== 1'b1)
          fail($sformatf("rx_almost_full is low at rx_clk edge %0d after rst_n rose", rx_edges_after_reset + 1));
        if (rx_edges_after_reset < 1000)
          rx_edges_after_reset++;
      end
      if (reset_watch && rx_almost_full === 1'b1)
        watch_full_seen = 1'b1;
    end

    // count the throughput window
    if (window_open) begin
      window_cycles++;
      if (send)
        window_words++;
    end

    // note the first time almost-full holds the host
    if (started && rst_n === 1'b1 && rx_pending && !rx_forced && host_stop === 1'b1 && !host_held_seen) begin
      host_held_seen = 1'b1;
      $display("%t  rx_almost_full holds the host for the first time, after %0d words", $realtime, rx_words_sent);
    end

    // Hold rx_data still in an idle section, so that it shows the chip's own idle activity
    rx_random = next_random(rx_random);
    word = receive_quiet ? rx_data : rx_random[23:0];
    if (send) begin
      word = rx_next;
      rx_pending = 1'b0;
      rx_words_sent++;
      note_progress();
    end

    #(DRIVE_DELAY);
    rx_valid = send;
    rx_data = word;

    // mark the traffic's first word
    if (send && traffic_armed) begin
      traffic_armed = 1'b0;
      $display("%t  first word of the traffic sent", $realtime);
      $display("FIGURE traffic_start_ns %0d", longint'($floor($realtime)));
    end
  end

  // A forced word goes out even while the host is stopped, to overflow the input FIFO
  task automatic send_word(input logic [23:0] word, input bit forced);
    wait (!rx_pending);
    rx_next = word;
    rx_forced = forced;
    rx_pending = 1'b1;
  endtask

  task automatic drain_receive();
    wait (!rx_pending);
  endtask

  // transmit sink

  always @(tx_sample) begin
    if (started) begin
      // check the port around resets
      if (rst_n !== 1'b1 || tx_reset_seen) begin
        tx_edges_after_reset = 0;
        if (rst_n !== 1'b1 && tx_valid !== 1'b0)
          fail("tx_valid is not low while rst_n is low");
      end
      else begin
        if (tx_edges_after_reset < 2 && tx_valid !== 1'b0)
          fail($sformatf("tx_valid is high at tx_clk edge %0d after rst_n rose", tx_edges_after_reset + 1));
        if (tx_edges_after_reset < 1000)
          tx_edges_after_reset++;
      end
      if (reset_watch && tx_valid === 1'b0)
        watch_idle_seen = 1'b1;

      // check a held word
      if (rst_n === 1'b1 && !tx_reset_seen && tx_hold_exempt == 0 && previous_valid === 1'b1 && previous_ready === 1'b0) begin
        if (tx_valid !== 1'b1)
          fail("tx_valid fell while tx_ready was low");
        else if (tx_data !== previous_data)
          fail($sformatf("tx_data changed from %06h to %06h while tx_ready was low", previous_data, tx_data));
      end
      if (rst_n === 1'b1 && tx_valid === 1'b1 && $isunknown(tx_data))
        fail($sformatf("tx_data is unknown while tx_valid is high (%06h)", tx_data));

      // take a transfer
      if (rst_n === 1'b1 && tx_valid === 1'b1 && tx_ready === 1'b1) begin
        stream_words.push_back(tx_data);
        stream_stamps.push_back(marker_target);
        words_received++;
        last_transfer_at = $realtime + SAMPLE_LEAD;
        note_progress();
        parse_stream();
      end
      previous_valid = tx_valid;
      previous_ready = tx_ready;
      previous_data = tx_data;
      tx_reset_seen = 1'b0;
    end
  end

  always @(posedge tx_host_clk) begin
    logic ready_next;

    // pick the next ready level
    tx_random = next_random(tx_random);
    case (ready_policy)
      0: ready_next = 1'b0;
      1: ready_next = 1'b1;
      2: ready_next = tx_random[7];
      default: begin
        if (ready_stretch == 0) begin
          ready_level = !ready_level;
          ready_stretch = ready_level ? 50 + int'(tx_random[15:0] % 350) : 600 + int'(tx_random[15:0] % 1000);
        end
        ready_stretch--;
        ready_next = ready_level;
      end
    endcase

    #(DRIVE_DELAY);
    tx_ready = ready_next;
  end

  always @(negedge rst_n)
    tx_reset_seen = 1'b1;

  // SPI host

  task automatic spi_frame(input logic [31:0] frame, output logic [15:0] read_data);
    logic read;
    read = !frame[31];
    read_data = 16'h0;

    // keep chip select high between frames
    if ($realtime < spi_free_at)
      #(spi_free_at - $realtime);

    spi_mosi = frame[31];
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int index = 31; index >= 0; index--) begin
      spi_sclk = 1'b1;
      if (read && index < 16) begin
        if ($isunknown(spi_miso))
          fail($sformatf("spi_miso is unknown in bit %0d of a read of %02h", index, frame[30:24]));
        read_data[index] = spi_miso;
      end
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is not 0 in bit %0d of frame %08h", index, frame));
      if (index == 0 && spi_arm_watch) begin
        spi_arm_watch = 1'b0;
        reset_watch = 1'b1;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
      spi_mosi = index > 0 ? frame[index-1] : 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    spi_free_at = $realtime + SPI_GAP;
    note_progress();
  endtask

  // The SPI logic runs on core_clk in test mode, so the cases that run there have no SPI access
  task automatic spi_claim();
    if (test_mode)
      fail("SPI access in test mode");
    wait (!spi_busy);
    spi_busy = 1'b1;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_claim();
    spi_frame({1'b1, address, 8'h00, data}, ignored);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write_background(input logic [6:0] address, input logic [15:0] data);
    spi_claim();
    fork
      begin
        logic [15:0] ignored;
        spi_frame({1'b1, address, 8'h00, data}, ignored);
        spi_busy = 1'b0;
      end
    join_none
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_claim();
    spi_frame({1'b0, address, 8'h00, 16'h0}, data);
    spi_busy = 1'b0;
  endtask

  // case files

  function automatic void load_expected();
    int line;
    int size;
    int length;
    line = 0;
    segment_total = 0;
    record_total = 0;
    while (expect_words[line] !== 32'hFFFFFFFF) begin
      if (line >= EXPECT_DEPTH - 1 || $isunknown(expect_words[line]) || expect_words[line][31:20] !== 12'hE00) begin
        fail($sformatf("expect.hex: word %0d (%08h) is not a segment header", line, expect_words[line]));
        return;
      end
      if (segment_total == MAX_SEGMENTS) begin
        fail("expect.hex: too many segments");
        return;
      end
      size = int'(expect_words[line][19:0]);
      segment_size[segment_total] = size;
      segment_first[segment_total] = record_total;
      segment_total++;
      line++;
      for (int record = 0; record < size; record++) begin
        length = int'(expect_words[line]);
        if (record_total == MAX_RECORDS || length < 25 || $isunknown(expect_words[line]) || line + 1 + (length + 31) / 32 >= EXPECT_DEPTH) begin
          fail($sformatf("expect.hex: record at word %0d has a bad length %08h", line, expect_words[line]));
          return;
        end
        record_length[record_total] = length;
        record_word[record_total] = line + 1;
        record_total++;
        line += 1 + (length + 31) / 32;
      end
    end
  endfunction

  // Count the records that a sent word completes, as the receive port's outcomes decide
  function automatic void tally_word(input logic [24:0] command, inout int records, inout bit dropping);
    if (command[24])
      dropping = 1'b1;
    else if (command[23])
      dropping = 1'b0;
    else if (!dropping && command[18])
      records++;
  endfunction

  function automatic int scan_stimulus();
    int segments;
    int count;
    int records;
    bit dropping;
    segments = 1;
    count = 0;
    records = 0;
    dropping = 1'b0;
    while (count < STIM_DEPTH && stim[count] !== 32'hFFFFFFFF) begin
      if ($isunknown(stim[count])) begin
        fail($sformatf("stim.hex: command %0d is unknown", count));
        return 0;
      end
      if (stim[count][31:28] == 4'h0)
        tally_word(stim[count][24:0], records, dropping);

      // Close a segment at each reset. Bit 3 of a soft reset says that the lanes hold no macroblock, so
      // that no record of the earlier segment may follow a transmit-path reset's marker.
      if (stim[count][31:28] == 4'h5 || stim[count][31:28] == 4'h7) begin
        if (segments == segment_total) begin
          fail($sformatf("stim.hex starts more segments than the %0d of expect.hex", segment_total));
          return 0;
        end
        if (records != segment_size[segments-1]) begin
          fail($sformatf("stim.hex completes %0d records in segment %0d, expect.hex holds %0d", records,
                         segments - 1, segment_size[segments-1]));
          return 0;
        end
        if (stim[count][31:28] == 4'h7)
          segment_kind[segments] = BOUNDARY_CHIP;
        else if (stim[count][1] || stim[count][3])
          segment_kind[segments] = BOUNDARY_MARKER;
        else if (stim[count][2])
          segment_kind[segments] = BOUNDARY_TRANSMIT;
        else
          segment_kind[segments] = BOUNDARY_RECEIVE;
        records = 0;
        dropping = stim[count][31:28] == 4'h5 && stim[count][0];
        segments++;
      end
      count++;
    end
    if (segments != segment_total)
      fail($sformatf("stim.hex starts %0d segments but expect.hex holds %0d", segments, segment_total));
    else if (records != segment_size[segments-1])
      fail($sformatf("stim.hex completes %0d records in segment %0d, expect.hex holds %0d", records, segments - 1,
                     segment_size[segments-1]));
    return count;
  endfunction

  // stream checker

  function automatic int stream_end();
    return (stream_base + int'(stream_words.size())) * WORD_BITS;
  endfunction

  function automatic bit word_present(int index);
    return index < stream_base + int'(stream_words.size());
  endfunction

  function automatic logic [23:0] stream_word(int index);
    int slot;
    slot = index - stream_base;
    return stream_words[slot];
  endfunction

  function automatic logic stream_bit(int position);
    logic [23:0] word;
    word = stream_word(position / WORD_BITS);
    return word[WORD_BITS - 1 - position % WORD_BITS];
  endfunction

  function automatic logic expected_bit(int record, int offset);
    logic [31:0] word;
    word = expect_words[record_word[record] + offset / 32];
    return word[31 - offset % 32];
  endfunction

  function automatic int stream_field(int position, int width);
    int value;
    value = 0;
    for (int k = 0; k < width; k++) begin
      if (position + k >= stream_end())
        return -1;
      value = (value << 1) | stream_bit(position + k);
    end
    return value;
  endfunction

  function automatic int expected_field(int record, int offset, int width);
    int value;
    value = 0;
    for (int k = 0; k < width; k++) begin
      if (offset + k >= record_length[record])
        return -1;
      value = (value << 1) | expected_bit(record, offset + k);
    end
    return value;
  endfunction

  // Return 1 for three zero words from index, 0 for none, 2 while too few words are in
  function automatic int marker_at(int index);
    for (int k = 0; k < 3; k++) begin
      if (!word_present(index + k))
        return flushing ? 0 : 2;
      if (stream_word(index + k) != 24'h0)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit marker_due();
    return marker_target > marker_segment;
  endfunction

  function automatic void trim_stream();
    int keep;
    keep = (parse_state == PARSE_RECORD ? record_start : parse_position) / WORD_BITS;
    while (stream_base < keep && stream_words.size() > 0) begin
      void'(stream_words.pop_front());
      void'(stream_stamps.pop_front());
      stream_base++;
    end
  endfunction

  function automatic string header_text(int scale, int pattern, int count);
    if (scale < 0 || pattern < 0 || count < 0)
      return "(incomplete)";
    return $sformatf("scale %0d pattern %06b count %0d", scale, pattern, count);
  endfunction

  function automatic string pair_text(int pair);
    logic [18:0] bits;
    if (pair < 0)
      return "(incomplete)";
    bits = pair[18:0];
    return $sformatf("last %0d run %0d level %0d", bits[18], bits[17:12], $signed(bits[11:0]));
  endfunction

  function automatic void report_mismatch(int index);
    int record;
    int offset;
    int pair;
    string where;
    record = segment_first[candidate_segment[index]] + candidate_record[index];
    offset = candidate_checked[index];
    where = $sformatf("segment %0d record %0d (stream word %0d, bit %0d of %0d)",
                      candidate_segment[index], candidate_record[index], (record_start + offset) / WORD_BITS,
                      offset, record_length[record]);
    $display("%t  first mismatch in %s", $realtime, where);
    $display("    expected header %s", header_text(expected_field(record, 0, 5), expected_field(record, 5, 6),
                                                     expected_field(record, 11, 14)));
    $display("    received header %s", header_text(stream_field(record_start, 5), stream_field(record_start + 5, 6),
                                                     stream_field(record_start + 11, 14)));
    if (offset >= 25) begin
      pair = (offset - 25) / 19;
      $display("    expected pair %0d: %s", pair, pair_text(expected_field(record, 25 + 19 * pair, 19)));
      $display("    received pair %0d: %s", pair, pair_text(stream_field(record_start + 25 + 19 * pair, 19)));
    end
    for (int k = 1; k < candidate_count; k++)
      $display("    nor does it match segment %0d record %0d (differs at bit %0d)",
               candidate_segment[k], candidate_record[k], candidate_checked[k]);
    fail($sformatf("record mismatch in %s", where));
  endfunction

  function automatic void add_candidate(int segment, int record);
    if (candidate_count == MAX_CANDIDATES) begin
      fail($sformatf("more than %0d records may start at stream word %0d", MAX_CANDIDATES, parse_position / WORD_BITS));
      return;
    end
    candidate_segment[candidate_count] = segment;
    candidate_record[candidate_count] = record;
    candidate_checked[candidate_count] = 0;
    candidate_status[candidate_count] = CANDIDATE_ALIVE;
    candidate_cut[candidate_count] = 0;
    candidate_count++;
  endfunction

  function automatic bit parse_record_start();
    int stuffing_end;
    int marker;

    // look for a restart marker
    if (marker_due() && parse_position % WORD_BITS == 0) begin
      marker = marker_at(parse_position / WORD_BITS);
      if (marker == 2)
        return 1'b0;
      if (marker == 1) begin
        parse_state = PARSE_MARKER;
        return 1'b1;
      end
    end
    if (parse_position + 5 > stream_end())
      return 1'b0;

    // skip stuffing
    if (stream_field(parse_position, 5) == 0) begin
      if (parse_position % WORD_BITS == 0) begin
        fail($sformatf("stream word %0d starts with five zero bits, neither a record nor a restart marker (%06h)",
                       parse_position / WORD_BITS, stream_word(parse_position / WORD_BITS)));
        return 1'b0;
      end
      stuffing_end = (parse_position + 5 + WORD_BITS - 1) / WORD_BITS * WORD_BITS;
      if (stuffing_end > stream_end())
        return 1'b0;
      for (int position = parse_position + 5; position < stuffing_end; position++)
        if (stream_bit(position) !== 1'b0) begin
          fail($sformatf("stuffing bit set in stream word %0d (%06h)", position / WORD_BITS,
                         stream_word(position / WORD_BITS)));
          return 1'b0;
        end
      stuffing_seen++;
      parse_position = stuffing_end;
      trim_stream();
      return 1'b1;
    end

    // list the records that may start here
    candidate_count = 0;
    if (tail_open && tail_started)
      add_candidate(current_segment, current_record);
    else if (tail_open) begin
      // Any record not received yet may be the first that the lanes still held, or none may be
      for (int record = current_record; record < segment_size[current_segment]; record++)
        add_candidate(current_segment, record);
      for (int segment = marker_segment; segment <= issued_segment && (segment == marker_segment ||
           segment_kind[segment] == BOUNDARY_RECEIVE); segment++)
        if (segment_size[segment] > 0)
          add_candidate(segment, 0);
    end
    else begin
      if (current_record < segment_size[current_segment])
        add_candidate(current_segment, current_record);
      for (int segment = current_segment + 1; segment <= issued_segment && segment_kind[segment] == BOUNDARY_RECEIVE;
           segment++)
        if (segment_size[segment] > 0)
          add_candidate(segment, 0);
    end
    if (failed)
      return 1'b0;
    if (candidate_count == 0) begin
      fail($sformatf("unexpected record after segment %0d record %0d at stream word %0d (%06h): %s", current_segment,
                     current_record - 1, parse_position / WORD_BITS, stream_word(parse_position / WORD_BITS),
                     header_text(stream_field(parse_position, 5), stream_field(parse_position + 5, 6),
                                 stream_field(parse_position + 11, 14))));
      return 1'b0;
    end
    record_start = parse_position;
    parse_state = PARSE_RECORD;
    return 1'b1;
  endfunction

  function automatic bit parse_record_body();
    bit progress;
    int record;
    int marker;
    int position;
    progress = 1'b0;

    // compare each candidate as far as the stream goes
    for (int index = 0; index < candidate_count; index++) begin
      if (candidate_status[index] != CANDIDATE_ALIVE)
        continue;
      record = segment_first[candidate_segment[index]] + candidate_record[index];
      while (candidate_checked[index] < record_length[record]) begin
        position = record_start + candidate_checked[index];
        if (position % WORD_BITS == 0 && candidate_checked[index] > 0 && marker_due()) begin
          marker = marker_at(position / WORD_BITS);
          if (marker == 2)
            break;
          if (marker == 1) begin
            candidate_status[index] = CANDIDATE_CUT;
            candidate_cut[index] = position;
            break;
          end
        end
        if (position >= stream_end())
          break;
        if (stream_bit(position) !== expected_bit(record, candidate_checked[index])) begin
          candidate_status[index] = CANDIDATE_DEAD;
          break;
        end
        candidate_checked[index]++;
        progress = 1'b1;
      end
      if (candidate_checked[index] == record_length[record])
        candidate_status[index] = CANDIDATE_DONE;
    end

    // decide for the oldest live candidate
    for (int index = 0; index < candidate_count; index++) begin
      case (candidate_status[index])
        CANDIDATE_DEAD: continue;
        CANDIDATE_ALIVE: return progress;
        CANDIDATE_CUT: begin
          parse_position = candidate_cut[index];
          parse_state = PARSE_MARKER;
          trim_stream();
          return 1'b1;
        end
        default: begin
          record = segment_first[candidate_segment[index]] + candidate_record[index];
          if (tail_open && candidate_segment[index] != current_segment)
            close_tail();
          if (candidate_segment[index] != current_segment) begin
            leave_segment();
            $display("%t  segment %0d begins at stream word %0d", $realtime, candidate_segment[index],
                     record_start / WORD_BITS);
          end
          current_segment = candidate_segment[index];
          current_record = candidate_record[index] + 1;
          records_checked++;
          parse_position = record_start + record_length[record];
          parse_state = PARSE_START;
          trim_stream();
          if (tail_open) begin
            tail_started = 1'b1;
            tail_records++;
            if (current_record == segment_size[current_segment]) begin
              close_tail();
              leave_segment();
              current_segment = marker_segment;
              current_record = 0;
            end
          end
          return 1'b1;
        end
      endcase
    end

    // report once the fields around the first difference are in
    if (flushing || stream_end() >= record_start + mismatch_context(0))
      report_mismatch(0);
    return 1'b0;
  endfunction

  function automatic int mismatch_context(int index);
    int record;
    int offset;
    record = segment_first[candidate_segment[index]] + candidate_record[index];
    offset = candidate_checked[index] < 25 ? 25 : 25 + ((candidate_checked[index] - 25) / 19 + 1) * 19;
    return offset > record_length[record] ? record_length[record] : offset;
  endfunction

  // Report a mismatch still waiting for its context, when the stream has stopped
  function automatic void report_stopped_mismatch();
    if (parse_state != PARSE_RECORD || candidate_count == 0)
      return;
    for (int index = 0; index < candidate_count; index++)
      if (candidate_status[index] != CANDIDATE_DEAD)
        return;
    report_mismatch(0);
  endfunction

  function automatic bit parse_marker();
    int index;
    int slot;
    int target;
    index = parse_position / WORD_BITS;
    if (!word_present(index))
      return 1'b0;
    if (stream_word(index) != 24'h0) begin
      parse_state = PARSE_START;
      return 1'b1;
    end
    slot = index - stream_base;
    target = stream_stamps[slot];
    if (target > marker_segment) begin
      $display("%t  restart marker at stream word %0d, segment %0d follows", $realtime, index, target);
      markers_seen++;
      marker_segment = target;

      // After a transmit-path reset, the records of macroblocks still in the lanes come first. They belong to
      // the segment just before the marker's, which the parser enters if none of its records came yet.
      if (segment_kind[target] == BOUNDARY_TRANSMIT && current_segment < target - 1 && segment_size[target - 1] > 0 &&
          receive_boundaries(target - 1)) begin
        leave_segment();
        current_segment = target - 1;
        current_record = 0;
      end
      tail_open = segment_kind[target] == BOUNDARY_TRANSMIT && current_segment == target - 1 &&
                  current_record < segment_size[current_segment];
      tail_started = 1'b0;
      tail_records = 0;
      if (!tail_open) begin
        leave_segment();
        current_segment = target;
        current_record = 0;
      end
    end
    parse_position += WORD_BITS;
    trim_stream();
    return 1'b1;
  endfunction

  function automatic void parse_stream();
    bit progress;
    progress = 1'b1;
    while (progress && !failed) begin
      case (parse_state)
        PARSE_START: progress = parse_record_start();
        PARSE_RECORD: progress = parse_record_body();
        default: progress = parse_marker();
      endcase
    end
  endfunction

  function automatic bit segment_done(int segment, int needed);
    if (current_segment > segment)
      return 1'b1;
    if (current_segment == segment)
      return current_record >= needed;
    if (needed != 0)
      return 1'b0;
    for (int later = current_segment + 1; later <= segment; later++)
      if (segment_kind[later] != BOUNDARY_RECEIVE && later > marker_segment)
        return 1'b0;
    return 1'b1;
  endfunction

  // Return 1 if every segment after the current one, up to the given one, began at a receive-path reset
  function automatic bit receive_boundaries(int segment);
    for (int later = current_segment + 1; later <= segment; later++)
      if (segment_kind[later] != BOUNDARY_RECEIVE)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close_tail();
    $display("%t  %0d records of segment %0d followed the restart marker", $realtime, tail_records, current_segment);
    tail_open = 1'b0;
  endfunction

  function automatic void leave_segment();
    $display("%t  segment %0d ends with %0d of its %0d records", $realtime, current_segment, current_record,
             segment_size[current_segment]);
  endfunction

  // Drop what is left of the old segment, since rst_n may cut the stream anywhere
  function automatic void restart_stream(int segment);
    leave_segment();
    stream_words.delete();
    stream_stamps.delete();
    stream_base = 0;
    parse_position = 0;
    record_start = 0;
    parse_state = PARSE_START;
    candidate_count = 0;
    current_segment = segment;
    current_record = 0;
    marker_segment = segment;
    tail_open = 1'b0;
  endfunction

  // figure marks

  function automatic string window_name(input logic [2:0] figure);
    case (figure)
      3'd0: return "rx_throughput_pct";
      3'd1: return "pattern_rx_throughput_pct";
      3'd2: return "mixed_rx_throughput_pct";
      3'd3: return "pattern_burst_rx_throughput_pct";
      3'd4: return "pattern_short_rx_throughput_pct";
      default: return "";
    endcase
  endfunction

  // Bits 3:1 name the figure of a repeated pattern, so that rx_throughput_pct stays the workload's
  task automatic mark_window(input logic [31:0] command);
    longint percent;
    if (command[0]) begin
      window_cycles = 0;
      window_words = 0;
      window_open = 1'b1;
      window_figure = window_name(command[3:1]);
      if (window_figure == "")
        fail($sformatf("unknown throughput figure in %08h", command));
      $display("%t  throughput window opens for %s", $realtime, window_figure);
      return;
    end
    drain_receive();
    window_open = 1'b0;
    percent = window_cycles == 0 ? 0 : window_words * 100 / window_cycles;
    $display("%t  throughput window closes: %0d words in %0d rx_clk cycles", $realtime, window_words,
             window_cycles);
    $display("FIGURE %s %0d", window_figure, percent);

    // Bits 15:8 give the lowest percentage accepted
    if (percent < longint'(command[15:8]))
      fail($sformatf("%s is %0d, below its minimum of %0d", window_figure, percent, command[15:8]));
  endtask

  // The start mark arms the receive host, which marks the next word that it sends
  task automatic mark_traffic(input bit first);
    if (first) begin
      traffic_armed = 1'b1;
      return;
    end
    if (words_received == 0) begin
      fail("traffic ends before any word left the transmit port");
      return;
    end
    $display("%t  last word of the traffic left the transmit port at %0.1f ns", $realtime, last_transfer_at);
    $display("FIGURE traffic_end_ns %0d", longint'($ceil(last_transfer_at)));
  endtask

  // Every clock runs and nothing is sent: spi_sclk toggles with spi_cs_n high
  task automatic idle_section(input int periods);
    drain_receive();
    spi_claim();
    if ($realtime < spi_free_at)
      #(spi_free_at - $realtime);
    receive_quiet = 1'b1;
    $display("%t  idle section of %0d spi_sclk periods", $realtime, periods);
    $display("FIGURE idle_start_ns %0d", longint'($ceil($realtime)));
    repeat (periods) begin
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #(SPI_HALF);
    end
    $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
    $display("%t  idle section ends", $realtime);
    receive_quiet = 1'b0;
    spi_busy = 1'b0;
    note_progress();
  endtask

  // commands

  task automatic wait_segment(input int segment, input int needed);
    realtime deadline;
    deadline = $realtime + SEGMENT_LIMIT;
    while (!segment_done(segment, needed) && !failed) begin
      if ($realtime > deadline) begin
        report_stopped_mismatch();
        fail($sformatf("segment %0d holds %0d of %0d records after %0.0f us (next record %0d of segment %0d)",
                       segment, current_segment == segment ? current_record : 0, needed,
                       SEGMENT_LIMIT / 1000.0, current_record, current_segment));
        return;
      end
      @(posedge tx_host_clk);
    end
    note_progress();
  endtask

  task automatic soft_reset(input logic [2:0] paths);
    logic [15:0] status;
    int polls;
    drain_receive();
    issued_segment++;
    segment_records_sent = 0;
    receive_dropping = paths[0];
    if (paths[2:1] != 2'b00)
      marker_target = issued_segment;
    $display("%t  soft reset of paths %03b, segment %0d", $realtime, paths, issued_segment);
    if (paths[2:1] != 2'b00)
      tx_hold_exempt++;
    watch_full_seen = 1'b0;
    watch_idle_seen = 1'b0;
    spi_arm_watch = 1'b1;
    spi_write(ADDRESS_CONTROL, {13'h0, paths});

    // poll until the paths are out of reset
    polls = 0;
    do begin
      spi_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail($sformatf("soft reset of paths %03b still running after 100 STATUS reads (%04h)", paths, status));
        return;
      end
    end while ((status[2:0] & paths) != 3'b000);
    reset_watch = 1'b0;

    if (paths[1:0] != 2'b00 && !watch_full_seen)
      fail($sformatf("rx_almost_full never rose during the soft reset of paths %03b", paths));
    if (paths[2:1] != 2'b00 && !watch_idle_seen)
      fail($sformatf("tx_valid never fell during the soft reset of paths %03b", paths));
    if (paths[2:1] != 2'b00)
      tx_hold_exempt--;
  endtask

  task automatic chip_reset();
    drain_receive();

    // Step off the clock edge that the last command may have waited on, where the port checks would race the reset
    #(DRIVE_DELAY);
    issued_segment++;
    segment_records_sent = 0;
    receive_dropping = 1'b0;
    irq_enable = 16'h0;
    marker_target = issued_segment;
    $display("%t  rst_n pulse, segment %0d", $realtime, issued_segment);
    rst_n = 1'b0;
    parse_stream();
    restart_stream(issued_segment);
    #(RESET_PULSE);
    rst_n = 1'b1;
    note_progress();
  endtask

  task automatic run_command(input logic [31:0] command);
    logic [15:0] data;
    case (command[31:28])
      4'h0: begin
        if (command[27:25] != 3'b000)
          fail($sformatf("unknown bits in command %08h", command));
        tally_word(command[24:0], segment_records_sent, receive_dropping);
        send_word(command[23:0], command[24]);
      end
      4'h1: begin
        drain_receive();
        if (command[22:16] == ADDRESS_IRQ_ENABLE)
          irq_enable = command[15:0] & 16'h0030;
        if (command[27])
          spi_write_background(command[22:16], command[15:0]);
        else
          spi_write(command[22:16], command[15:0]);
      end
      4'h2: begin
        drain_receive();
        repeat (command[27:0]) @(posedge rx_host_clk);
      end
      4'h3: ready_policy = int'(command[1:0]);
      4'h4: begin
        drain_receive();
        spi_read(command[22:16], data);
        if (data !== command[15:0])
          fail($sformatf("SPI read of %02h gave %04h, expected %04h", command[22:16], data, command[15:0]));

        // check irq against a settled STATUS
        if (command[22:16] == ADDRESS_STATUS && irq !== |(data & irq_enable))
          fail($sformatf("irq is %b with STATUS %04h and IRQ_ENABLE %04h", irq, data, irq_enable));
      end
      4'h5: soft_reset(command[2:0]);
      4'h6: begin
        drain_receive();

        // Bit 0 asks for every record of the segment before the last reset too
        if (command[0] && issued_segment > 0) begin
          wait_segment(issued_segment - 1, segment_size[issued_segment - 1]);
          $display("%t  all %0d records of segment %0d in", $realtime, segment_size[issued_segment - 1],
                   issued_segment - 1);
        end
        wait_segment(issued_segment, segment_records_sent);
        $display("%t  %0d records of segment %0d in, %0d checked in all", $realtime, segment_records_sent,
                 issued_segment, records_checked);
      end
      4'h7: chip_reset();
      4'h8: begin
        case (int'(command[5:4]))
          MARK_WINDOW: mark_window(command);
          MARK_TRAFFIC: mark_traffic(command[0]);
          MARK_IDLE: idle_section(int'(command[27:16]));
          default: fail($sformatf("unknown mark %08h", command));
        endcase
      end
      default: fail($sformatf("unknown command %08h", command));
    endcase
  endtask

  // main

  task automatic run_case();
    int command_total;
    string stim_path;
    string expect_path;
    $timeformat(-9, 1, " ns", 12);

    // read the case
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      return;
    end
    void'($value$plusargs("seed=%d", seed));
    rx_random = 32'h9E3779B9 ^ seed;
    tx_random = 32'h7F4A7C15 ^ (seed << 8);
    if (rx_random == 0)
      rx_random = 32'h1;
    if (tx_random == 0)
      tx_random = 32'h1;
    stim_path = {"tests/cases/", case_name, "/stim.hex"};
    expect_path = {"tests/cases/", case_name, "/expect.hex"};
    foreach (stim[index])
      stim[index] = 32'hFFFFFFFF;
    foreach (expect_words[index])
      expect_words[index] = 32'hFFFFFFFF;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_words);
    load_expected();
    command_total = scan_stimulus();
    if (failed)
      return;
    if (command_total == 0) begin
      fail($sformatf("%s holds no command", stim_path));
      return;
    end
    $display("case %s, seed %0d, core_clk period %0.4f ns: %0d commands, %0d segments, %0d records", case_name, seed,
             core_period, command_total, segment_total, record_total);

    // Pulse rst_n twice, with the clocks running and spi_cs_n low before the first, so that every reset
    // net falls at least once whatever state the flops start in. In test mode every domain reset is rst_n
    // itself, and core_clk starts only after the pulse, as a tester may run it, so that the asynchronous
    // resets alone must clear every flop.
    if (test_mode) begin
      $display("test mode: every domain on core_clk, which starts after the rst_n pulse");
      #0.5;
      rst_n = 1'b0;
      #0.5;
      spi_cs_n = 1'b1;
      started = 1'b1;
      note_progress();
      #(RESET_PULSE);
      rst_n = 1'b1;
      #(RESET_PULSE);
      test_clock_on = 1'b1;
    end
    else begin
      #0.5;
      rst_n = 1'b0;
      #0.5;
      spi_cs_n = 1'b1;
      #(RESET_PULSE);
      rst_n = 1'b1;
      #(RESET_PULSE);
      rst_n = 1'b0;
      started = 1'b1;
      note_progress();
      #(RESET_PULSE);
      rst_n = 1'b1;
    end

    // run the commands
    for (command_index = 0; command_index < command_total && !failed; command_index++)
      run_command(stim[command_index]);
    drain_receive();

    // wait for the last records and any stray word
    wait_segment(issued_segment, segment_size[issued_segment]);
    #(TAIL_TIME);
    wait (!spi_busy);
    if (failed)
      return;
    flushing = 1'b1;
    parse_stream();
    if (failed)
      return;
    if (parse_state == PARSE_RECORD)
      fail($sformatf("stream ends inside a record at stream word %0d", record_start / WORD_BITS));
    else if (parse_position < stream_end())
      fail($sformatf("stream ends with %0d bits that are neither a record nor complete stuffing",
                     stream_end() - parse_position));
    else if (marker_due())
      fail($sformatf("no restart marker before the end of the run (segment %0d)", marker_target));
    else if (!segment_done(issued_segment, segment_size[issued_segment]))
      fail($sformatf("segment %0d incomplete at the end of the run", issued_segment));
    if (failed)
      return;

    $display("%t  %0d words sent, %0d words received, %0d records, %0d stuffings, %0d restart markers", $realtime,
             rx_words_sent, words_received, records_checked, stuffing_seen, markers_seen);
    $display("FIGURE cycles %0d", core_cycles);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial
    run_case();

endmodule
