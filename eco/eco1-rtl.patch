ECO 1: write back corrected ways on every lookup

--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -452,7 +452,7 @@
   end
 
   // Stage 2 register
-  // Corrected ways go back only with a lookup that writes, and never the way it updates.
+  // Every lookup writes back its corrected ways, but not the way that it updates.
   logic clk_stage2;
   logic stage2_lookup;
   action_t stage2_action;
@@ -488,7 +488,7 @@
     stage2_entry <= new_entry;
     stage2_lru_write <= lookup && update_write;
     stage2_lru <= lru_touch ? lru_touched : stage1_lru;
-    stage2_writeback <= lookup && update_write ? stage1_single & ~select_way : '0;
+    stage2_writeback <= lookup ? stage1_single & ~(select_way & {WAYS{update_write}}) : '0;
     stage2_action <= action;
     stage2_owner <= old_owner;
     stage2_format <= old_format;
@@ -533,18 +533,26 @@
   // Write stage drive the SRAMs
   // The sweep writes zeros, which is the invalid entry with correct check bits.
   logic update_active;
+  logic writeback_active;
   logic ram_write;
 
   assign update_active = stage2_valid && stage2_write;
-  assign ram_write = sweep_write || update_active;
+  assign writeback_active = stage2_valid && |stage2_writeback;
+  assign ram_write = sweep_write || update_active || writeback_active;
   assign ram_address = !ram_write ? input_set : (sweep_active ? sweep_set : stage2_set);
 
   // Corrected ways are written back from stage 1, which holds them until the next
   // operation reaches it, two or more cycles after this edge.
+  // stage2_way is loaded for every operation, also one that writes nothing, so the
+  // updated way is gated by stage2_write. Otherwise a write-back on a PutAck or a
+  // retried miss would also write the unused entry over the selected way.
   for (genvar way = 0; way < WAYS; way++) begin : g_write
-    assign way_write[way] = sweep_write || (update_active && (stage2_way[way] || stage2_writeback[way]));
+    logic updated;
+
+    assign updated = stage2_write && stage2_way[way];
+    assign way_write[way] = sweep_write || (stage2_valid && (updated || stage2_writeback[way]));
     assign way_enable[way] = input_valid || way_write[way];
-    assign way_write_data[way] = sweep_active ? 64'd0 : (stage2_way[way] ? write_codeword : stage1_codeword[way]);
+    assign way_write_data[way] = sweep_active ? 64'd0 : (updated ? write_codeword : stage1_codeword[way]);
   end
 
   assign lru_write = sweep_write || (stage2_valid && stage2_lru_write);
