ECO 1: the bank's unit smoke bench expects the PutAck to write the corrected way back

--- a/tb/unit/dir_bank_smoke_tb.sv
+++ b/tb/unit/dir_bank_smoke_tb.sv
@@ -493,7 +493,7 @@
     check("two injections taken", taken_count == 2);
     request(OP_PUTM, 10, 40, 27'h88a, with_errors(outcome("PutM miss sees corrected way", ACT_PUT_ACK), 1'b1, 1'b0, 0, 1'b0));
     idle(5);
-    request(OP_GETS, 10, 40, 27'h88a, with_errors(outcome("GetS miss writes corrected way back", ACT_GRANT_E), 1'b1, 1'b0, 0, 1'b0));
+    request(OP_GETS, 10, 40, 27'h88a, with_errors(outcome("GetS miss after the PutAck wrote the way back", ACT_GRANT_E), 1'b0, 1'b0, 0, 1'b0));
     idle(1);
     request(OP_PUTM, 10, 40, 27'h88b, outcome("PutM miss through write-back bypass", ACT_PUT_ACK));
     idle(5);
