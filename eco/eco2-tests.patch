ECO 2: the completion-bound case after the backpressure test

--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=reset_core",
       "+test=reset_apb",
       "+test=recall",
-      "+test=backpressure",
+      "+test=backpressure +completion_bound",
       "+test=fill",
       "+test=errors",
       "+test=protocol",
