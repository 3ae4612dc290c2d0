--- a/rtl/vtx_combiner.sv
+++ b/rtl/vtx_combiner.sv
@@ -113,12 +113,14 @@
   logic                       window_pass_next;
   logic                       pairing_pass_next;
   logic [1:0]                 pairing_next;
+  logic [2:0]                 match_next;
 
   logic [SLOTS-1:0]           check_in_window;
   logic [RESULT_BITS-1:0]     check_vertex;
   logic                       check_window_pass;
   logic                       check_pairing_pass;
   logic [1:0]                 check_pairing;
+  logic [2:0]                 check_match;         // matching pairings of a four-cluster event
   logic                       check_retire;
   logic                       check_decide;
   logic                       check_energy_pass;
@@ -128,6 +130,8 @@
   logic [WINDOW_COUNT_BITS-1:0] window_running;
   logic [WINDOW_COUNT_BITS-1:0] window_count;
   logic [DECISION_BITS-1:0]     decision;
+  logic [1:0]                   match_count;
+  logic [1:0]                   decision_match_count;
   logic                         decision_load;
   logic                         decision_clk;
 
@@ -313,10 +317,13 @@
     window_pass_next = 1'b0;
     pairing_pass_next = 1'b0;
     pairing_next = 2'd3;
+    match_next = 3'd0;
     if (data_token.two) begin
       vertex_next = result[0];
       window_pass_next = in_window[0];
     end else if (data_token.four) begin
+      match_next = pairing_match;
+
       // lowest matching pairing wins
       for (int p = 2; p >= 0; p--) begin
         if (pairing_match[p]) begin
@@ -335,6 +342,7 @@
       check_window_pass <= 1'b0;
       check_pairing_pass <= 1'b0;
       check_pairing <= '0;
+      check_match <= '0;
       check_retire <= 1'b0;
       check_decide <= 1'b0;
       check_energy_pass <= 1'b0;
@@ -344,6 +352,7 @@
       check_window_pass <= window_pass_next;
       check_pairing_pass <= pairing_pass_next;
       check_pairing <= pairing_next;
+      check_match <= match_next;
       check_retire <= data_token.retire;
       check_decide <= data_token.decide;
       check_energy_pass <= data_token.energy_pass;
@@ -372,6 +381,10 @@
     end
   end
 
+  // MATCH COUNT
+  // Counted after the check registers, so that the SRAM read to check path gains no logic.
+  assign match_count = 2'(check_match[0]) + 2'(check_match[1]) + 2'(check_match[2]);
+
   // DECISION WORD
   // The word is loaded for an event and cleared in the cycle after, so it is
   // zero whenever dec_valid is low.
@@ -388,6 +401,7 @@
   always_ff @(posedge decision_clk or negedge rst_n) begin
     if (!rst_n) begin
       decision <= '0;
+      decision_match_count <= '0;
     end else if (check_decide) begin
       decision <= {retire_record[EVENT_LSB +: EVENT_BITS],
                    retire_record[COUNT_LSB +: COUNT_BITS],
@@ -399,8 +413,10 @@
                    check_energy_pass,
                    retire_record[FLAGS_LSB +: 3],
                    retire_record[LOST_BITS-1:0]};
+      decision_match_count <= match_count;
     end else begin
       decision <= '0;
+      decision_match_count <= '0;
     end
   end
 
@@ -412,6 +428,6 @@
     end
   end
 
-  assign dec_data = {decision, 7'd0};
+  assign dec_data = {decision, decision_match_count, 5'd0};
 
 endmodule
