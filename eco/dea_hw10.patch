diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=errors +seed=5",
       "+test=resets +seed=6",
       "+test=registers +seed=7",
-      "+test=model +cases=build/1g25/metal/source/tests/cases/model_cases.txt",
+      "+test=model +cases=build/hw10/source/tests/cases/model_cases.txt",
       "+test=stalls +seed=8",
       "+test=candidates +seed=9",
       "+test=release_1_1 +seed=10",
diff -ru a/rtl/dea.v b/rtl/dea.v
--- a/rtl/dea.v
+++ b/rtl/dea.v
@@ -1,5 +1,5 @@
 module dea #(
-    parameter HALF_WIDTH = 8
+    parameter HALF_WIDTH = 10
 ) (
     input  wire        clk,
     input  wire        rst_n,
