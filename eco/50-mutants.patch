diff -ruN a/tests/mutants/finder_pair.sv b/tests/mutants/finder_pair.sv
--- a/tests/mutants/finder_pair.sv	2026-12-21 09:35:47.141572915 +0000
+++ b/tests/mutants/finder_pair.sv	2026-12-21 09:39:01.832713822 +0000
@@ -16,8 +16,8 @@
   // Both copies are held in reset in the first cycle.
   logic started = 1'b0;
 
-  logic [24:0] outputs_original;
-  logic [24:0] outputs_mutant;
+  logic [25:0] outputs_original;
+  logic [25:0] outputs_mutant;
 
   lory_first_path u_original (
     .clk             (clk),
@@ -39,7 +39,8 @@
     .finder_done     (outputs_original[12]),
     .first_path_tap  (outputs_original[20:13]),
     .no_path         (outputs_original[21]),
-    .align_shift     (outputs_original[24:22])
+    .align_shift     (outputs_original[24:22]),
+    .floor_rejected  (outputs_original[25])
   );
 
   lory_first_path_mutant u_mutant (
@@ -62,7 +63,8 @@
     .finder_done     (outputs_mutant[12]),
     .first_path_tap  (outputs_mutant[20:13]),
     .no_path         (outputs_mutant[21]),
-    .align_shift     (outputs_mutant[24:22])
+    .align_shift     (outputs_mutant[24:22]),
+    .floor_rejected  (outputs_mutant[25])
   );
 
   // ENVIRONMENT
