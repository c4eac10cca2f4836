--- a/tb/davos_ssd_tb.sv
+++ b/tb/davos_ssd_tb.sv
@@ -217,7 +217,12 @@
     core_period_ps = 4 * longint'($rtoi(period_ns * 250.0 + 0.5));
     ts_period_ps   = 27 * core_period_ps / 4;
 
-    stem = {"tests/cases/", test_name};
+    // Runs that read back an unreported entry, and the run of the flag
+    // itself, take the cases written by the model of ECO 2.
+    if (test_name inside {"hazards", "reports", "limits", "unreported"})
+      stem = {"tests/cases/eco2/", test_name};
+    else
+      stem = {"tests/cases/", test_name};
     $readmemh({stem, ".stim.hex"}, stim_lines);
     $readmemh({stem, ".expect.hex"}, expect_lines);
     $readmemh({stem, ".cfg.hex"}, config_words);
