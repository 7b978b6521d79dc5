diff --git a/rtl/batfish_pra.sv b/rtl/batfish_pra.sv
index ae50122..54f9692 100644
--- a/rtl/batfish_pra.sv
+++ b/rtl/batfish_pra.sv
@@ -79,6 +79,7 @@ module batfish_pra
   logic [2*QTY_W-1:0] result_grant;
   logic [2*8-1:0] result_position;
   logic [1:0] result_present;
+  logic [2*AGG_W-1:0] result_residue;
 
   // reciprocal unit
   logic recip_start;
@@ -227,6 +228,7 @@ module batfish_pra
     .result_grant         (result_grant),
     .result_position      (result_position),
     .result_present       (result_present),
+    .result_residue       (result_residue),
     .lb_read              (lb_read),
     .lb_read_address      (lb_read_address),
     .lb_read_data         (lb_read_data),
@@ -387,6 +389,7 @@ module batfish_pra
     .result_grant    (result_grant),
     .result_position (result_position),
     .result_present  (result_present),
+    .result_residue  (result_residue),
     .fb_read         (fb_read),
     .fb_address      (fb_read_address),
     .fb_read_data    (fb_read_data)
diff --git a/rtl/pra_egress.sv b/rtl/pra_egress.sv
index ba5d274..1d305f8 100644
--- a/rtl/pra_egress.sv
+++ b/rtl/pra_egress.sv
@@ -27,6 +27,7 @@ module pra_egress
   input  logic [2*QTY_W-1:0]    result_grant,
   input  logic [2*8-1:0]        result_position,
   input  logic [1:0]            result_present,
+  input  logic [2*AGG_W-1:0]    result_residue,
 
   // fill-output banks
   output logic [1:0]            fb_read,
@@ -138,6 +139,7 @@ module pra_egress
       beat[175:160] = parity ? result_grant[QTY_W +: QTY_W] : result_grant[0 +: QTY_W];
       beat[183:176] = parity ? result_position[8 +: 8] : result_position[0 +: 8];
       beat[184] = parity ? result_present[1] : result_present[0];
+      beat[215:192] = parity ? result_residue[AGG_W +: AGG_W] : result_residue[0 +: AGG_W];
     end
   end
 
diff --git a/rtl/pra_sequencer.sv b/rtl/pra_sequencer.sv
index b560c2d..8cb8704 100644
--- a/rtl/pra_sequencer.sv
+++ b/rtl/pra_sequencer.sv
@@ -29,6 +29,7 @@ module pra_sequencer
   output logic [2*QTY_W-1:0]         result_grant,
   output logic [2*8-1:0]             result_position,
   output logic [1:0]                 result_present,
+  output logic [2*AGG_W-1:0]         result_residue,
 
   // level-bank reads
   output logic                       lb_read,
@@ -560,6 +561,16 @@ module pra_sequencer
         result_present[parity] <= top_present;
       end
     end
+
+    // Keep the residue of the pro-rata step for the fill header
+    // It is taken at the measure after the allocation pass, the only one with no pass
+    // counted yet. Level n+2 starts only after egress has sent level n, so the entry
+    // holds while level n+1 runs and level n's header waits.
+    always_ff @(posedge clk) begin
+      if (pass_state == PASS_MEASURE && passes == '0 && current_level[0] == 1'(parity)) begin
+        result_residue[parity*AGG_W +: AGG_W] <= residue;
+      end
+    end
   end
 
   // Arm the checks at the first reset
