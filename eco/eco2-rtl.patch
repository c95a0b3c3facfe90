ECO 2: take finished transactions in turn

--- a/rtl/txn_table.sv
+++ b/rtl/txn_table.sv
@@ -62,6 +62,8 @@
   logic [ENTRIES-1:0] free_after_alloc;
   logic [4:0]         lowest_free;
   logic [4:0]         lowest_free_after_alloc;
+  logic [ENTRIES-1:0] after_last;
+  logic [ENTRIES-1:0] done_after_last;
   logic [4:0]         lowest_done;
   logic               any_done;
   logic [ENTRIES-1:0] ack_select;
@@ -198,10 +200,21 @@
     end
   end
 
-  assign lowest_done = lowest_set(done_registered);
+  // Take finished transactions in turn, from the number after the one taken
+  // last, so that each waits behind at most the 31 others
+  assign done_after_last = done_registered & after_last;
+  assign lowest_done = (done_after_last != '0) ? lowest_set(done_after_last) : lowest_set(done_registered);
   assign any_done = (done_registered != '0);
   assign completion_load = any_done && !completion_held;
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      after_last <= '1;
+    end else if (completion_load) begin
+      after_last <= ~((ENTRIES'(2) << lowest_done) - ENTRIES'(1));
+    end
+  end
+
   // Emit the completion message, then hand the entry over for its unblock
   assign completion_move = completion_held && !unblock_valid && (!completion_fixed.message || completion_allowed);
 
