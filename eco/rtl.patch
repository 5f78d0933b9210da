--- a/rtl/trq_flush.sv
+++ b/rtl/trq_flush.sv
@@ -30,9 +30,11 @@
     .q     (acknowledge_sync)
   );
 
-  assign open = (state != RELEASE);
+  // A start is taken in IDLE, or joins a HOLD; a HOLD that releases in this cycle takes none, so that a reset
+  // that comes then begins once this flush has ended
   assign settled = (settle_count == 3'd4);
   assign releasing = (state == HOLD) & settled & ~keep;
+  assign open = (state != RELEASE) & ~releasing;
   assign done = (state == RELEASE) & ~acknowledge_sync;
 
   // Step the handshake
--- a/rtl/trq_lane.sv
+++ b/rtl/trq_lane.sv
@@ -33,7 +33,8 @@
   output logic [15:0] trace_data
 );
 
-  // Split the entry
+  // Split the entry. A last-in-macroblock word ends its block too, so that the totals close the macroblock
+  // where the broadcast unit and the bank pointer close it.
   logic        header;
   logic        intra_flag;
   logic        q_scale_type;
@@ -51,7 +52,7 @@
   assign q_scale_type   = in_entry[26];
   assign header_code    = in_entry[25:21];
   assign block          = in_entry[30:28];
-  assign block_end      = in_entry[27];
+  assign block_end      = in_entry[27] | in_entry[26];
   assign macroblock_end = in_entry[26];
   assign position       = in_entry[25:20];
   assign sign           = in_entry[19];
@@ -424,6 +425,22 @@
     end
   end
 
+  // Count the pairs from the blocks that the per-block counts keep, which the trace reads: a block number
+  // above 5 adds none, and a block number given again replaces the count of its earlier block
+  logic       block_kept;
+  logic [6:0] kept_pairs;
+
+  assign block_kept = block_record.block <= 3'd5;
+
+  always_comb begin
+    kept_pairs = '0;
+    for (int b = 0; b < 6; b++) begin
+      if (block_record.block == 3'(b)) begin
+        kept_pairs = mb_block_pairs[7*b +: 7];
+      end
+    end
+  end
+
   // Clear the totals at the header and add each block at its end
   logic totals_clk;
 
@@ -456,7 +473,9 @@
         mb_set   <= block_item.set;
         mb_cost  <= mb_cost + {3'd0, block_cost};
         mb_bits  <= mb_bits + {3'd0, block_bits};
-        mb_pairs <= mb_pairs + {2'd0, block_pairs};
+        if (block_kept) begin
+          mb_pairs <= mb_pairs - {2'd0, kept_pairs} + {2'd0, block_pairs};
+        end
         for (int b = 0; b < 6; b++) begin
           if (block_record.block == 3'(b)) begin
             mb_pattern[5-b]           <= (block_pairs != 7'd0);
