--- a/tb/vtx_tb.sv
+++ b/tb/vtx_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [3:0] OP_UNREAD = 4'hE;
 
   // Unread lines keep these fills. Neither can come from a valid file: op E is
-  // not defined, and a decision word has bits 6:0 zero.
+  // not defined, and a decision word has bits 4:0 zero.
   localparam logic [67:0] STEP_FILL = {OP_UNREAD, 64'hFFFF_FFFF_FFFF_FFFF};
   localparam logic [63:0] WORD_FILL = 64'hFFFF_FFFF_FFFF_FFFF;
   localparam logic [63:0] LOST_FIELD = 64'h0000_0000_0000_0F80;
@@ -192,8 +192,9 @@
     for (int i = 0; i < 65536; i++)
       expected_index[i] = -1;
 
-    in_file = $sformatf("tests/cases/%s.in.hex", test_name);
-    expect_file = $sformatf("tests/cases/%s.expect.hex", test_name);
+    // Release 1.2's cases carry match_count and sit beside release 1.1's.
+    in_file = $sformatf("tests/cases/match_%s.in.hex", test_name);
+    expect_file = $sformatf("tests/cases/match_%s.expect.hex", test_name);
     $readmemh(in_file, steps);
     $readmemh(expect_file, expect_lines);
 
