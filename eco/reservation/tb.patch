--- a/tb/trq_chip_tb.sv
+++ b/tb/trq_chip_tb.sv
@@ -36,6 +36,9 @@
   localparam int CANDIDATE_DONE = 2;
   localparam int CANDIDATE_CUT = 3;
 
+  localparam int SPACING_RECORDS = 7;
+  localparam int SPACING_BINS = 64;
+
   localparam int MARK_WINDOW = 0;
   localparam int MARK_TRAFFIC = 1;
   localparam int MARK_IDLE = 2;
@@ -133,6 +136,14 @@
   longint window_words = 0;
   bit host_held_seen = 1'b0;
 
+  // reservation spacing at the transmit port
+  int spacing_limit = 0;
+  longint spacing_stamps [$];
+  int spacing_counts [0:SPACING_BINS-1];
+  int spacing_spans = 0;
+  int spacing_within = 0;
+  longint spacing_shortest = 0;
+
   // traffic and idle marks
   bit traffic_armed = 1'b0;
   bit receive_quiet = 1'b0;
@@ -861,6 +872,7 @@
           current_segment = candidate_segment[index];
           current_record = candidate_record[index] + 1;
           records_checked++;
+          note_spacing();
           parse_position = record_start + record_length[record];
           parse_state = PARSE_START;
           trim_stream();
@@ -1003,6 +1015,59 @@
     tail_open = 1'b0;
   endfunction
 
+  // reservation spacing
+
+  // Bits 23:16 of a window's opening command give the most core cycles in which some seven records in a row
+  // must leave the transmit port, or 0 for no check
+  function automatic void open_spacing(input int limit);
+    spacing_limit = limit;
+    spacing_stamps.delete();
+    foreach (spacing_counts[bin])
+      spacing_counts[bin] = 0;
+    spacing_spans = 0;
+    spacing_within = 0;
+    spacing_shortest = 0;
+  endfunction
+
+  // Time each record as it completes at the transmit port, in core cycles from the record six before it
+  function automatic void note_spacing();
+    longint span;
+    if (spacing_limit == 0 || !window_open)
+      return;
+    spacing_stamps.push_back(core_cycles);
+    if (spacing_stamps.size() < SPACING_RECORDS)
+      return;
+    span = core_cycles - spacing_stamps.pop_front();
+
+    // The last bin counts every longer span
+    spacing_counts[span < SPACING_BINS ? span : SPACING_BINS - 1]++;
+    if (spacing_spans == 0 || span < spacing_shortest)
+      spacing_shortest = span;
+    spacing_spans++;
+    if (span <= spacing_limit)
+      spacing_within++;
+  endfunction
+
+  function automatic void close_spacing();
+    string counts;
+    if (spacing_limit == 0)
+      return;
+    counts = "";
+    for (int bin = 0; bin < SPACING_BINS; bin++)
+      if (spacing_counts[bin] > 0)
+        counts = {counts, $sformatf(" %0d:%0d", bin, spacing_counts[bin])};
+    $display("%t  reservation spacing: %0d spans of %0d records, %0d within %0d core cycles, shortest %0d",
+             $realtime, spacing_spans, SPACING_RECORDS, spacing_within, spacing_limit, spacing_shortest);
+    $display("    spans in core cycles:%s", counts);
+    if (spacing_spans == 0)
+      fail($sformatf("no %0d records left the transmit port in the window of %s", SPACING_RECORDS,
+                     window_figure));
+    else if (spacing_within == 0)
+      fail($sformatf("no %0d records left the transmit port within %0d core cycles (shortest %0d)",
+                     SPACING_RECORDS, spacing_limit, spacing_shortest));
+    spacing_limit = 0;
+  endfunction
+
   // figure marks
 
   function automatic string window_name(input logic [2:0] figure);
@@ -1027,6 +1092,7 @@
       if (window_figure == "")
         fail($sformatf("unknown throughput figure in %08h", command));
       $display("%t  throughput window opens for %s", $realtime, window_figure);
+      open_spacing(int'(command[23:16]));
       return;
     end
     drain_receive();
@@ -1035,6 +1101,7 @@
     $display("%t  throughput window closes: %0d words in %0d rx_clk cycles", $realtime, window_words,
              window_cycles);
     $display("FIGURE %s %0d", window_figure, percent);
+    close_spacing();
 
     // Bits 15:8 give the lowest percentage accepted
     if (percent < longint'(command[15:8]))
@@ -1231,8 +1298,8 @@
       rx_random = 32'h1;
     if (tx_random == 0)
       tx_random = 32'h1;
-    stim_path = {"tests/cases/", case_name, "/stim.hex"};
-    expect_path = {"tests/cases/", case_name, "/expect.hex"};
+    stim_path = {"build/eco/src/tests/cases/", case_name, "/stim.hex"};
+    expect_path = {"build/eco/src/tests/cases/", case_name, "/expect.hex"};
     foreach (stim[index])
       stim[index] = 32'hFFFFFFFF;
     foreach (expect_words[index])
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -55,6 +55,10 @@
 BURST_MINIMUM = 84
 SHORT_MINIMUM = 76
 
+# Two trace contexts reserve records two and three core cycles apart, so seven records in a row can leave in
+# 2 + 3 + 2 + 3 + 2 + 3 cycles, where three-cycle reservations need 18
+SHORT_SPACING = 15
+
 KEPT_IDLES = (380, 387, 394, 401, 408, 415)
 
 MERGING_ROUNDS = 80
@@ -146,10 +150,11 @@
         self.command(7 << 28)
         self.chip.chip_reset()
 
-    def mark_window(self, on, figure=WINDOW_WORKLOAD, minimum=0):
+    def mark_window(self, on, figure=WINDOW_WORKLOAD, minimum=0, spacing=0):
         # Bits 3:1 name a repeated pattern's figure, which the bench names apart from the workload's.
-        # Bits 15:8 of the closing command give the lowest percentage that the bench accepts.
-        self.command(8 << 28 | minimum << 8 | figure << 1 | int(on))
+        # Bits 15:8 of the closing command give the lowest percentage that the bench accepts, and bits 23:16
+        # of the opening one the most core cycles for some seven records in a row at the transmit port.
+        self.command(8 << 28 | spacing << 16 | minimum << 8 | figure << 1 | int(on))
         count = sum(len(records) for records in self.chip.segments)
         if on:
             self.windows.append([count, None])
@@ -803,7 +808,7 @@
     case.note("one-coefficient macroblocks that no lane codes, more than the input FIFO absorbs")
     for _ in range(SHORT_FILL_MACROBLOCKS):
         case.macroblock(single_dropped(case))
-    case.mark_window(True, WINDOW_SHORT)
+    case.mark_window(True, WINDOW_SHORT, spacing=SHORT_SPACING)
     for _ in range(SHORT_WINDOW_MACROBLOCKS):
         case.macroblock(single_dropped(case))
     case.mark_window(False, WINDOW_SHORT, minimum=SHORT_MINIMUM)
--- a/tests/cases/short/stim.hex
+++ b/tests/cases/short/stim.hex
@@ -3006,7 +3006,7 @@
 001f9001
 00860000
 003ecfff
-80000009
+800f0009
 00850000
 001ee001
 00a60000
