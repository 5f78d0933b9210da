--- a/rtl/trq_select.sv
+++ b/rtl/trq_select.sv
@@ -205,6 +205,7 @@
   logic [13:0]      length_bits;
   logic [13:0]      length_split;
   logic             request_context;
+  logic [1:0]       request_held;
   logic             candidate_valid;
   logic             candidate_context;
   logic             candidate_ready;
@@ -503,15 +504,20 @@
     end
   end
 
-  // Choose the next record to reserve, in arrival order
+  // Mark the context that a pending or granted record request holds
+  assign request_held[0] = record_request && !record_stuff && request_context == 1'b0;
+  assign request_held[1] = record_request && !record_stuff && request_context == 1'b1;
+
+  // Choose the next record to reserve, in arrival order, from the waiting contexts without a request. In the
+  // cycle of a grant the other context is chosen, so that the packer sees its request in the next cycle.
   always_comb begin
     candidate_valid   = 1'b0;
     candidate_context = oldest;
-    if (context_state[oldest] == CONTEXT_WAIT) begin
-      candidate_valid   = !(record_request && request_context == oldest);
+    if (context_state[oldest] == CONTEXT_WAIT && !request_held[oldest]) begin
+      candidate_valid   = 1'b1;
       candidate_context = oldest;
-    end else if (context_state[!oldest] == CONTEXT_WAIT) begin
-      candidate_valid   = !(record_request && request_context == !oldest);
+    end else if (context_state[!oldest] == CONTEXT_WAIT && !request_held[!oldest]) begin
+      candidate_valid   = 1'b1;
       candidate_context = !oldest;
     end
   end
