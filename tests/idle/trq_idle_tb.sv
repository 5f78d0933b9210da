// Wake-up testbench after a long idle

`timescale 1ns/1ps

module trq_idle_tb;

  localparam int WORD_BITS = 24;
  localparam int MAX_RECORDS = 1 << 14;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int STIM_DEPTH = 1 << 16;

  localparam real RX_PERIOD = 10.0;
  localparam real TX_PERIOD = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_GAP = 200.0;
  localparam real DRIVE_DELAY = 1.5;
  localparam real SAMPLE_LEAD = 0.1;
  localparam real RESET_PULSE = 120.0;

  localparam real FIRST_IDLE = 25000.0;
  localparam real WRITE_IDLE = 20000.0;
  localparam real RESET_IDLE = 15000.0;
  localparam real HOST_LIMIT = 50000.0;
  localparam real MARKER_LIMIT = 10000.0;
  localparam real RECORD_LIMIT = 100000.0;
  localparam real TAIL_TIME = 3000.0;
  localparam int STATUS_POLLS = 50;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h48;
  localparam logic [6:0] ADDRESS_STATUS = 7'h49;
  localparam logic [6:0] ADDRESS_RECORDS = 7'h4B;
  localparam logic [6:0] ADDRESS_SCRATCH = 7'h4C;
  localparam logic [15:0] SCRATCH_VALUE = 16'hA5C3;

  localparam int PATH_RECEIVE = 0;
  localparam int PATH_CORE = 1;
  localparam int PATH_TRANSMIT = 2;

  // chip ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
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
  string case_name = "basic";
  real core_period = 8.6957;
  real run_limit_us = 1000.0;

  // case files
  logic [31:0] stim [0:STIM_DEPTH-1];
  logic [31:0] expect_words [0:EXPECT_DEPTH-1];
  int command_total;
  int record_total;
  int record_length [0:MAX_RECORDS-1];
  int record_word [0:MAX_RECORDS-1];

  // run state
  bit started = 1'b0;
  bit failed = 1'b0;
  int records_sent = 0;

  // receive host
  logic [23:0] rx_next = 24'h0;
  bit rx_pending = 1'b0;
  logic host_stop_meta = 1'b1;
  logic host_stop = 1'b1;
  int rx_words_sent = 0;
  bit almost_full_watch = 1'b0;
  bit almost_full_seen = 1'b0;

  // transmit sink
  event tx_sample;
  int ready_policy = 1;
  int ready_stretch = 0;
  logic ready_level = 1'b1;
  logic [31:0] tx_random = 32'h7F4A7C15;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [23:0] previous_data = 24'h0;
  bit hold_exempt = 1'b0;

  // SPI host
  realtime spi_free_at = 0.0;

  // stream checker
  logic [23:0] stream_words [$];
  bit parsing = 1'b0;
  int traffic_base = 0;
  int parse_position = 0;
  int record_checked = 0;
  int records_checked = 0;
  int stuffing_seen = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%t  error: %s", $realtime, reason);
      $display("BENCH FAIL %s", reason);
      $fatal(1, "%s", reason);
    end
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

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  // Sample the transmit port just ahead of each tx_clk edge, so no update at the edge can race the sink
  initial begin
    #6.1;
    forever begin
      tx_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_clk = 1'b0;
      #(TX_PERIOD / 2.0 - SAMPLE_LEAD);
      -> tx_sample;
      #(SAMPLE_LEAD);
    end
  end

  always @(posedge core_clk) begin
    if (started && rst_n === 1'b1) begin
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

  // watchdog

  initial begin
    void'($value$plusargs("limit_us=%f", run_limit_us));
    #(run_limit_us * 1000.0);
    fail($sformatf("time limit of %0.0f us reached", run_limit_us));
  end

  // receive host

  // Sample the host's synchronizer before it moves, as a host flop would
  always @(posedge rx_clk) begin
    logic send;
    logic [23:0] word;
    send = rx_pending && host_stop === 1'b0;
    word = send ? rx_next : rx_data;
    host_stop_meta <= rx_almost_full;
    host_stop <= host_stop_meta;
    if (almost_full_watch && rx_almost_full === 1'b1)
      almost_full_seen = 1'b1;
    if (send) begin
      rx_pending = 1'b0;
      rx_words_sent++;
    end

    #(DRIVE_DELAY);
    rx_valid = send;
    rx_data = word;
  end

  task automatic wait_host();
    realtime deadline;
    deadline = $realtime + HOST_LIMIT;
    while (rx_pending) begin
      if ($realtime > deadline) begin
        fail($sformatf("receive host held for %0.0f us after %0d words (rx_almost_full %b)", HOST_LIMIT / 1000.0,
                       rx_words_sent, rx_almost_full));
        return;
      end
      @(rx_pending or posedge rx_clk);
    end
  endtask

  task automatic send_word(input logic [23:0] word);
    wait_host();
    rx_next = word;
    rx_pending = 1'b1;
  endtask

  // transmit sink

  always @(tx_sample) begin
    if (started && rst_n === 1'b1) begin
      // check a held word
      if (!hold_exempt && previous_valid === 1'b1 && previous_ready === 1'b0) begin
        if (tx_valid !== 1'b1)
          fail("tx_valid fell while tx_ready was low");
        else if (tx_data !== previous_data)
          fail($sformatf("tx_data changed from %06h to %06h while tx_ready was low", previous_data, tx_data));
      end

      // take a transfer
      if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
        if ($isunknown(tx_data))
          fail($sformatf("tx_data is unknown in a transfer (%06h)", tx_data));
        stream_words.push_back(tx_data);
        if (parsing)
          parse_stream();
      end
      previous_valid = tx_valid;
      previous_ready = tx_ready;
      previous_data = tx_data;
    end
  end

  always @(posedge tx_clk) begin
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
      #(SPI_HALF);
      spi_sclk = 1'b0;
      spi_mosi = index > 0 ? frame[index-1] : 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    spi_free_at = $realtime + SPI_GAP;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b1, address, 8'h00, data}, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b0, address, 8'h00, 16'h0}, data);
  endtask

  // Run every clock with nothing sent: spi_sclk toggles with spi_cs_n high and rx_data holds still
  task automatic idle(input real length);
    int periods;
    if ($realtime < spi_free_at)
      #(spi_free_at - $realtime);
    periods = int'(length / (2.0 * SPI_HALF));
    $display("%t  idle for %0.1f us", $realtime, length / 1000.0);
    repeat (periods) begin
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #(SPI_HALF);
    end
    $display("%t  idle ends", $realtime);
  endtask

  // case files

  function automatic void load_expected();
    int line;
    int length;
    if ($isunknown(expect_words[0]) || expect_words[0][31:20] !== 12'hE00) begin
      fail($sformatf("expect.hex: word 0 (%08h) is not a segment header", expect_words[0]));
      return;
    end
    record_total = int'(expect_words[0][19:0]);
    if (record_total > MAX_RECORDS) begin
      fail($sformatf("expect.hex: %0d records, more than this bench holds", record_total));
      return;
    end
    line = 1;
    for (int record = 0; record < record_total; record++) begin
      length = int'(expect_words[line]);
      if ($isunknown(expect_words[line]) || length < 25 || line + 1 + (length + 31) / 32 >= EXPECT_DEPTH) begin
        fail($sformatf("expect.hex: record at word %0d has a bad length %08h", line, expect_words[line]));
        return;
      end
      record_length[record] = length;
      record_word[record] = line + 1;
      line += 1 + (length + 31) / 32;
    end

    // The traffic must follow the resets in one segment
    if (expect_words[line] !== 32'hFFFFFFFF)
      fail($sformatf("expect.hex holds more than one segment (word %0d is %08h)", line, expect_words[line]));
  endfunction

  // Take the commands of one segment without forced words, background writes or marks
  function automatic void scan_stimulus();
    int records;
    logic [31:0] command;
    records = 0;
    command_total = 0;
    while (command_total < STIM_DEPTH && stim[command_total] !== 32'hFFFFFFFF) begin
      command = stim[command_total];
      if ($isunknown(command)) begin
        fail($sformatf("stim.hex: command %0d is unknown", command_total));
        return;
      end
      case (command[31:28])
        4'h0: begin
          if (command[27:24] != 4'h0) begin
            fail($sformatf("stim.hex: command %0d (%08h) is not a plain word", command_total, command));
            return;
          end
          if (!command[23] && command[18])
            records++;
        end
        4'h1: begin
          if (command[27]) begin
            fail($sformatf("stim.hex: command %0d (%08h) is a background write", command_total, command));
            return;
          end
        end
        4'h2, 4'h3, 4'h4, 4'h6: ;
        default: begin
          fail($sformatf("stim.hex: command %0d (%08h) is not taken by this testbench", command_total, command));
          return;
        end
      endcase
      command_total++;
    end
    if (records != record_total)
      fail($sformatf("stim.hex completes %0d records, expect.hex holds %0d", records, record_total));
    else if (record_total == 0)
      fail("the case sends no record");
  endfunction

  // stream checker

  function automatic int stream_end();
    return (int'(stream_words.size()) - traffic_base) * WORD_BITS;
  endfunction

  function automatic logic stream_bit(int position);
    logic [23:0] word;
    word = stream_words[traffic_base + position / WORD_BITS];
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
    for (int k = 0; k < width; k++)
      value = (value << 1) | expected_bit(record, offset + k);
    return value;
  endfunction

  function automatic string header_text(int scale, int pattern, int count);
    if (scale < 0 || pattern < 0 || count < 0)
      return "(incomplete)";
    return $sformatf("scale %0d pattern %06b count %0d", scale, pattern, count);
  endfunction

  function automatic void report_mismatch();
    int record;
    record = records_checked;
    $display("%t  record %0d differs at bit %0d of %0d (stream word %0d)", $realtime, record, record_checked,
             record_length[record], (parse_position + record_checked) / WORD_BITS);
    $display("    expected header %s", header_text(expected_field(record, 0, 5), expected_field(record, 5, 6),
                                                     expected_field(record, 11, 14)));
    $display("    received header %s", header_text(stream_field(parse_position, 5),
                                                     stream_field(parse_position + 5, 6),
                                                     stream_field(parse_position + 11, 14)));
    fail($sformatf("record %0d differs at bit %0d", record, record_checked));
  endfunction

  // Read records and stuffing as far as the stream goes; a zero scale code at a record start is stuffing
  function automatic void parse_stream();
    int stuffing_end;
    int length;
    while (!failed) begin
      if (record_checked == 0) begin
        if (parse_position + 5 > stream_end())
          return;

        // skip stuffing
        if (stream_field(parse_position, 5) == 0) begin
          if (parse_position % WORD_BITS == 0) begin
            fail($sformatf("stream word %0d starts with five zero bits (%06h)", parse_position / WORD_BITS,
                           stream_words[traffic_base + parse_position / WORD_BITS]));
            return;
          end
          stuffing_end = (parse_position + 5 + WORD_BITS - 1) / WORD_BITS * WORD_BITS;
          if (stuffing_end > stream_end())
            return;
          for (int position = parse_position + 5; position < stuffing_end; position++)
            if (stream_bit(position) !== 1'b0) begin
              fail($sformatf("stuffing bit set in stream word %0d", position / WORD_BITS));
              return;
            end
          stuffing_seen++;
          parse_position = stuffing_end;
          continue;
        end

        if (records_checked == record_total) begin
          fail($sformatf("record after the last one at stream word %0d: %s", parse_position / WORD_BITS,
                         header_text(stream_field(parse_position, 5), stream_field(parse_position + 5, 6),
                                     stream_field(parse_position + 11, 14))));
          return;
        end
      end

      // compare the record as far as it is in
      length = record_length[records_checked];
      while (record_checked < length && parse_position + record_checked < stream_end()) begin
        if (stream_bit(parse_position + record_checked) !== expected_bit(records_checked, record_checked)) begin
          report_mismatch();
          return;
        end
        record_checked++;
      end
      if (record_checked < length)
        return;
      parse_position += length;
      record_checked = 0;
      records_checked++;
    end
  endfunction

  task automatic wait_records(input int count);
    realtime deadline;
    deadline = $realtime + RECORD_LIMIT;
    while (records_checked < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("%0d of %0d records out after %0.0f us", records_checked, count, RECORD_LIMIT / 1000.0));
        return;
      end
      @(posedge tx_clk);
    end
  endtask

  // Wait for one restart marker behind the words already in
  task automatic wait_marker(input int words_before);
    realtime deadline;
    deadline = $realtime + MARKER_LIMIT;
    while (stream_words.size() < words_before + 3) begin
      if ($realtime > deadline) begin
        fail($sformatf("%0d of the 3 restart marker words out after %0.0f us", stream_words.size() - words_before,
                       MARKER_LIMIT / 1000.0));
        return;
      end
      @(posedge tx_clk);
    end
    for (int k = words_before; k < words_before + 3; k++)
      if (stream_words[k] !== 24'h0)
        fail($sformatf("restart marker word %0d is %06h", k - words_before, stream_words[k]));
    $display("%t  restart marker out", $realtime);
  endtask

  // soft resets

  task automatic soft_reset(input int path);
    string name;
    logic [15:0] status;
    int polls;
    int words_before;
    name = path == PATH_RECEIVE ? "receive" : path == PATH_CORE ? "core" : "transmit";
    words_before = stream_words.size();
    if (path != PATH_TRANSMIT && rx_almost_full !== 1'b0)
      fail($sformatf("rx_almost_full is %b before the %s path reset", rx_almost_full, name));
    $display("%t  soft reset of the %s path", $realtime, name);
    almost_full_seen = 1'b0;
    almost_full_watch = 1'b1;
    hold_exempt = 1'b1;
    spi_write(ADDRESS_CONTROL, 16'(1 << path));

    // poll until the path is out of reset
    polls = 0;
    do begin
      spi_read(ADDRESS_STATUS, status);
      polls++;
      if (polls == STATUS_POLLS && status[path]) begin
        fail($sformatf("soft reset of the %s path still running after %0d STATUS reads (%04h)", name, polls,
                       status));
        return;
      end
    end while (status[path]);
    almost_full_watch = 1'b0;
    $display("%t  %s path out of reset after %0d STATUS reads", $realtime, name, polls);

    if (path != PATH_TRANSMIT && !almost_full_seen)
      fail($sformatf("rx_almost_full never rose during the %s path reset", name));
    if (path != PATH_RECEIVE)
      wait_marker(words_before);
    hold_exempt = 1'b0;
  endtask

  // commands

  task automatic run_command(input logic [31:0] command);
    logic [15:0] data;
    case (command[31:28])
      4'h0: begin
        if (!command[23] && command[18])
          records_sent++;
        send_word(command[23:0]);
      end
      4'h1: begin
        wait_host();
        spi_write(command[22:16], command[15:0]);
      end
      4'h2: begin
        wait_host();
        repeat (command[27:0]) @(posedge rx_clk);
      end
      4'h3: ready_policy = int'(command[1:0]);
      4'h4: begin
        wait_host();
        spi_read(command[22:16], data);
        if (data !== command[15:0])
          fail($sformatf("SPI read of %02h gave %04h, expected %04h", command[22:16], data, command[15:0]));
      end
      default: begin
        wait_host();
        wait_records(records_sent);
        $display("%t  %0d records in", $realtime, records_checked);
      end
    endcase
  endtask

  // main

  initial begin
    string stim_path;
    string expect_path;
    logic [15:0] data;
    $timeformat(-9, 1, " ns", 12);

    // read the case
    void'($value$plusargs("case=%s", case_name));
    stim_path = {"tests/cases/", case_name, "/stim.hex"};
    expect_path = {"tests/cases/", case_name, "/expect.hex"};
    foreach (stim[index])
      stim[index] = 32'hFFFFFFFF;
    foreach (expect_words[index])
      expect_words[index] = 32'hFFFFFFFF;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_words);
    load_expected();
    scan_stimulus();
    $display("case %s, core_clk period %0.4f ns: %0d commands, %0d records", case_name, core_period, command_total,
             record_total);

    // Pulse rst_n twice, with the clocks running and spi_cs_n low before the first, so that every reset
    // net falls at least once whatever state the flops start in
    #0.5;
    rst_n = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;
    #(RESET_PULSE);
    rst_n = 1'b1;
    #(RESET_PULSE);
    rst_n = 1'b0;
    started = 1'b1;
    #(RESET_PULSE);
    rst_n = 1'b1;
    $display("%t  rst_n released", $realtime);

    // idle from reset
    idle(FIRST_IDLE);
    if (stream_words.size() != 0)
      fail($sformatf("%0d words left the transmit port at idle", stream_words.size()));

    // write and read back
    $display("%t  SPI write of SCRATCH (%04h)", $realtime, SCRATCH_VALUE);
    spi_write(ADDRESS_SCRATCH, SCRATCH_VALUE);
    spi_read(ADDRESS_SCRATCH, data);
    if (data !== SCRATCH_VALUE)
      fail($sformatf("SCRATCH reads %04h after a write of %04h", data, SCRATCH_VALUE));
    $display("%t  SCRATCH reads back %04h", $realtime, data);
    idle(WRITE_IDLE);

    // reset each path
    soft_reset(PATH_RECEIVE);
    soft_reset(PATH_CORE);
    soft_reset(PATH_TRANSMIT);
    idle(RESET_IDLE);
    if (stream_words.size() != 6)
      fail($sformatf("%0d words left the transmit port by the end of the idle, 6 marker words expected",
                     stream_words.size()));

    // run the traffic
    traffic_base = stream_words.size();
    parsing = 1'b1;
    $display("%t  traffic of case %s starts", $realtime, case_name);
    for (int index = 0; index < command_total && !failed; index++)
      run_command(stim[index]);
    wait_host();
    wait_records(record_total);
    #(TAIL_TIME);
    parse_stream();
    if (record_checked != 0)
      fail($sformatf("stream ends inside record %0d", records_checked));
    else if (parse_position != stream_end())
      fail($sformatf("stream ends with %0d bits that are neither a record nor complete stuffing",
                     stream_end() - parse_position));
    $display("%t  %0d words sent, %0d words received, %0d records, %0d stuffings", $realtime, rx_words_sent,
             stream_words.size() - traffic_base, records_checked, stuffing_seen);

    // read the record count
    spi_read(ADDRESS_RECORDS, data);
    if (data !== 16'(record_total))
      fail($sformatf("RECORDS reads %04h after %0d records", data, record_total));
    $display("%t  RECORDS reads %0d", $realtime, data);

    $display("BENCH PASS");
    $finish;
  end

endmodule
