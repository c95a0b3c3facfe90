ECO 2: the slice test of the completion bound

--- a/design.json
+++ b/design.json
@@ -82,6 +82,7 @@
       "+test=fill",
       "+test=errors",
       "+test=protocol",
+      "+test=completion_bound",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
