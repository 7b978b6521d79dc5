diff --git a/model/batfish_pra.py b/model/batfish_pra.py
index c7b2f81..814d114 100644
--- a/model/batfish_pra.py
+++ b/model/batfish_pra.py
@@ -182,6 +182,7 @@ def fill_header(header: int, status: int, allocation: Allocation | None) -> int:
     beat |= place(allocation.passes, 159, 144)
     if allocation.top is not None:
         beat |= place(allocation.grant, 175, 160) | place(allocation.top, 183, 176) | place(1, 184, 184)
+    beat |= place(allocation.residue, 215, 192)
     return beat
 
 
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
+    // counted yet. Level n+2 starts only after egress has read level n's last fill row,
+    // which follows its header into the egress queue, so the entry holds meanwhile.
+    always_ff @(posedge clk) begin
+      if (pass_state == PASS_MEASURE && passes == '0 && current_level[0] == 1'(parity)) begin
+        result_residue[parity*AGG_W +: AGG_W] <= residue;
+      end
+    end
   end
 
   // Arm the checks at the first reset
diff --git a/tb/batfish_pra_tb.sv b/tb/batfish_pra_tb.sv
index e09f8d0..87a08f2 100644
--- a/tb/batfish_pra_tb.sv
+++ b/tb/batfish_pra_tb.sv
@@ -18,6 +18,13 @@ module batfish_pra_tb;
   localparam int BOUND_FIXED = 192;
   localparam int BOUND_PER_PASS = 64;
 
+  // Answers that fill the four-beat egress queue and the output register,
+  // and the cycles that a waiting level's beats may take beyond one each.
+  // The slack is shorter than one leftover pass of 128 orders or more.
+  localparam int RESIDUE_BLOCKERS = 5;
+  localparam int RESIDUE_SLACK = 16;
+  localparam int RESIDUE_RESETS = 6;
+
   // ports
   logic clk;
   logic rst_n;
@@ -99,6 +106,7 @@ module batfish_pra_tb;
   longint out_beats;
   int packets_checked;
   int levels_checked;
+  int overlaps;
 
   // market-data bus, its driver and its two-stage model
   bit md_plan[$];
@@ -1028,11 +1036,263 @@ module batfish_pra_tb;
     bounded_level(level, -1, "random 256 orders");
   endtask
 
+  // Level of a class with minimum lot 65535 and fraction 0. Every quantity is
+  // under 65535, so every share is zeroed and R = A.
+  function automatic pra_level zeroed_level(int product_class, int orders, longint residue);
+    pra_level level = make_level(product_class, orders, residue);
+    for (int i = 0; i < orders; i++)
+      level.quantity[i] = int'(rnd.range(40000, 65534));
+    if (level.total() <= residue)
+      $fatal(1, "zeroed_level: T = %0d does not exceed R = %0d", level.total(), residue);
+    return level;
+  endfunction
+
+  // Queue answers that fill the egress queue and its output register while
+  // out_ready is low, so that the next fill header cannot be formed
+  function automatic void egress_blockers(int count);
+    for (int i = 0; i < count; i++) begin
+      if (i % 2 == 0) begin
+        int product_class = int'(rnd.range(0, 15));
+        int orders = rnd.chance(50) ? 0 : int'(rnd.range(257, 511));
+        longint aggressor = rnd.range(0, 24'hFFFFFF);
+        send_level(make_level(product_class, orders, aggressor));
+      end else begin
+        read_back(int'(rnd.range(0, 15)));
+      end
+    end
+  endfunction
+
+  // Hold a level's fill header behind a stalled receiver while the next level
+  // runs its leftover passes. The next level's header must leave straight
+  // after the first level's records once out_ready rises, which shows from
+  // the ports that its passes ran while the first header waited.
+  task automatic residue_overlap(string label, pra_level first, pra_level second, pra_entry first_entry,
+                                 pra_entry second_entry, int stall);
+    pra_result result = new();
+    pra_packet first_packet;
+    pra_packet second_packet;
+    longint release_edge;
+    int ahead;
+    int second_passes;
+
+    result.allocate(second, second_entry);
+    second_passes = result.passes;
+    out_ready_percent = 0;
+    egress_blockers(RESIDUE_BLOCKERS);
+    send_level(first);
+    send_level(second);
+    while (in_queue.size() > 0 || in_offering)
+      tick();
+    if (stall < 0) begin
+      result.allocate(first, first_entry);
+      stall = BOUND_FIXED + BOUND_PER_PASS * (result.passes + second_passes + 2);
+    end
+    cycles(stall);
+    release_edge = edge_count;
+    out_ready_percent = 100;
+    drain(4000);
+
+    // the last two packets are the two levels
+    second_packet = finished[finished.size() - 1];
+    first_packet = finished[finished.size() - 2];
+    ahead = RESIDUE_BLOCKERS + 1 + (first.orders + 7) / 8;
+    $display("[residue] %s: R %0d then R %0d (%0d passes), out_ready low %0d cycles after the last ingress beat, second header %0d cycles after it rose behind %0d beats",
+             label, first_packet.residue, second_packet.residue, second_packet.passes, stall,
+             second_packet.first_out_edge - release_edge, ahead);
+    if (second_passes > 0 && stall >= BOUND_FIXED + BOUND_PER_PASS * (second_passes + 1)) begin
+      overlaps++;
+      if (second_packet.first_out_edge - release_edge > ahead + RESIDUE_SLACK)
+        fail($sformatf("%s: the second fill header left %0d cycles after out_ready rose, more than %0d, so its passes did not run while the first header waited",
+                       label, second_packet.first_out_edge - release_edge, ahead + RESIDUE_SLACK));
+    end
+  endtask
+
+  // Short level of class 1 ahead of the hardest one, with fixed quantities so
+  // that the hardest level always starts at the same cycle
+  function automatic pra_level lead_level();
+    pra_level level = make_level(1, 8, 200001);
+    for (int i = 0; i < 8; i++)
+      level.quantity[i] = 50000;
+    return level;
+  endfunction
+
+  // Test: the pro-rata residue in the fill header, across level overlap and reset
+  task automatic test_residue();
+    pra_entry zeroing = new(65535, 1, 0);
+    pra_entry wide = new(65535, 3, 0);
+    pra_entry split = new(1, 4, 30);
+    pra_entry exact = new(1, 2, 0);
+    pra_level first;
+    pra_level second;
+    pra_level hardest;
+    pra_packet packet;
+    longint latency;
+    int offsets[RESIDUE_RESETS] = '{4, 20, 44, 76, 100, 160};
+
+    md_density = 20;
+    overlaps = 0;
+    send_config(1, 65535, 1, 0);
+    send_config(2, 65535, 3, 0);
+    send_config(3, 1, 4, 30);
+    send_config(4, 1, 2, 0);
+    drain(2000);
+
+    // Hold a header on both parities while the next level runs. A filler
+    // level in every odd round flips the parity, so that each pairing below
+    // meets both parities.
+    $display("[residue] fill header held behind a stalled receiver");
+    for (int round = 0; round < 12; round++) begin
+      if (round % 2 == 1) begin
+        first = zeroed_level(2, int'(rnd.range(1, 16)), 0);
+        first.aggressor = rnd.range(1, 5000);
+        send_level(first);
+        drain(2000);
+      end
+      second = zeroed_level(round % 6 < 2 ? 1 : 2, int'(rnd.range(128, 256)), 0);
+      second.aggressor = rnd.range(second.total() / 2, second.total() - 1);
+      case (round % 6)
+        0: begin
+          first = zeroed_level(1, int'(rnd.range(8, 256)), 0);
+          first.aggressor = rnd.range(first.total() / 4, first.total() - 1);
+          residue_overlap("large R before large R", first, second, zeroing, zeroing, -1);
+        end
+        1: begin
+          first = make_level(3, int'(rnd.range(1, 64)), 0);
+          for (int i = 0; i < first.orders; i++)
+            first.quantity[i] = int'(rnd.range(0, 3000));
+          first.aggressor = first.total() + rnd.range(0, 2);
+          residue_overlap("full fill before large R", first, second, split, zeroing, -1);
+        end
+        2: begin
+          first = make_level(4, 16, 0);
+          for (int i = 0; i < 16; i++)
+            first.quantity[i] = 100 * (i % 4 + 1);
+          first.aggressor = first.total() / 2;
+          residue_overlap("R = 0 after the shares before large R", first, second, exact, wide, -1);
+        end
+        3: begin
+          first = make_level(3, int'(rnd.range(17, 200)), 0);
+          for (int i = 0; i < first.orders; i++)
+            first.quantity[i] = int'(rnd.range(1, 65535));
+          first.aggressor = rnd.range(1, first.total() - 1);
+          residue_overlap("small R with a top order before large R", first, second, split, wide, -1);
+        end
+        4: begin
+          first = zeroed_level(1, int'(rnd.range(8, 256)), 0);
+          first.aggressor = rnd.range(first.total() / 4, first.total() - 1);
+          second.aggressor = second.total() + rnd.range(0, 2);
+          residue_overlap("large R before a full fill", first, second, zeroing, wide, -1);
+        end
+        default: begin
+          first = zeroed_level(1, int'(rnd.range(8, 256)), 0);
+          first.aggressor = rnd.range(first.total() / 4, first.total() - 1);
+          second = make_level(4, 32, 0);
+          for (int i = 0; i < 32; i++)
+            second.quantity[i] = 64 * (i % 8 + 1);
+          second.aggressor = second.total() / 4;
+          residue_overlap("large R before R = 0 after the shares", first, second, zeroing, exact, -1);
+        end
+      endcase
+    end
+
+    // receiver released while the second level is still in its passes
+    $display("[residue] receiver released during the next level's passes");
+    for (int round = 0; round < 4; round++) begin
+      first = zeroed_level(1, int'(rnd.range(8, 64)), 0);
+      first.aggressor = rnd.range(1, first.total() - 1);
+      second = zeroed_level(1, 256, 0);
+      second.aggressor = rnd.range(second.total() / 2, second.total() - 1);
+      residue_overlap("early release", first, second, zeroing, zeroing, 40 + 50 * round);
+    end
+    if (overlaps < 8)
+      fail($sformatf("only %0d overlaps of a waiting header with the next level's passes", overlaps));
+
+    // reference run of the hardest level, R = 16,776,959 in two passes
+    $display("[residue] hardest level behind a short level");
+    hardest = make_level(1, 256, 0);
+    for (int i = 0; i < 256; i++)
+      hardest.quantity[i] = 65535;
+    hardest.aggressor = hardest.total() - 1;
+    send_level(lead_level());
+    send_level(hardest);
+    drain(3000);
+    packet = finished[finished.size() - 1];
+    latency = packet.first_out_edge - packet.last_in_edge;
+    $display("[residue] hardest level: R %0d, %0d passes, header %0d cycles after the last ingress beat",
+             packet.residue, packet.passes, latency);
+    if (packet.residue != 16776959)
+      fail($sformatf("hardest level: bench model gives R = %0d, expected 16776959", packet.residue));
+
+    // Reset the same stimulus a set number of cycles before the hardest header
+    // would leave, first with the receiver ready and then stalled behind the
+    // short level's header. The offsets fall in the last measure, both
+    // leftover passes, the rounds divide and the allocation pass.
+    for (int k = 0; k < 2 * RESIDUE_RESETS; k++) begin
+      bit stalled;
+      int offset;
+      stalled = k >= RESIDUE_RESETS;
+      offset = offsets[k % RESIDUE_RESETS];
+      send_config(1, 65535, 1, 0);
+      drain(2000);
+      if (stalled) begin
+        out_ready_percent = 0;
+        egress_blockers(RESIDUE_BLOCKERS);
+      end
+      send_level(lead_level());
+      hardest.tag = new_tag();
+      send_level(hardest);
+      while (in_queue.size() > 0 || in_offering)
+        tick();
+      cycles(int'(latency) - offset);
+      if (stalled)
+        $display("[residue] reset %0d cycles before the hardest header would leave, receiver stalled", offset);
+      else
+        $display("[residue] reset %0d cycles before the hardest header would leave", offset);
+      pulse_reset(k % 3 == 2 ? -1 : int'(rnd.range(0, 15)));
+      out_ready_percent = 100;
+
+      // levels on the default class, then a large R again, each R checked
+      second = make_level(1, int'(rnd.range(3, 40)), 0);
+      for (int i = 0; i < second.orders; i++)
+        second.quantity[i] = int'(rnd.range(1, 5000));
+      second.aggressor = rnd.range(1, second.total() - 1);
+      send_level(second);
+      second = make_level(0, int'(rnd.range(1, 20)), 0);
+      second.aggressor = second.total() + 1;
+      send_level(second);
+      if (k % 2 == 1)
+        send_level(make_level(5, 0, rnd.range(0, 24'hFFFFFF)));
+      send_config(1, 65535, 1, 0);
+      second = zeroed_level(1, int'(rnd.range(3, 64)), 0);
+      second.aggressor = rnd.range(1, 100000);
+      send_level(second);
+      drain(4000);
+    end
+    $display("[residue] %0d overlaps of a waiting header with the next level's passes", overlaps);
+  endtask
+
   // Test: case files written by the reference model
   task automatic test_cases();
-    string names[5] = '{"directed", "division", "config", "passes", "random"};
-    for (int n = 0; n < 5; n++) begin
-      string stem = {"tests/cases/", names[n]};
+    string folder = "tests/cases/eco1/";
+    string names[$];
+    string name;
+    int list;
+
+    // read the case list that the generator writes beside the cases
+    list = $fopen({folder, "cases.txt"}, "r");
+    if (list == 0) begin
+      fail($sformatf("case list %scases.txt is missing", folder));
+      return;
+    end
+    while ($fscanf(list, "%s", name) == 1)
+      names.push_back(name);
+    $fclose(list);
+    $display("[cases] %0d cases listed in %scases.txt", names.size(), folder);
+    if (names.size() < 11)
+      fail($sformatf("case list holds %0d names, expected at least 11", names.size()));
+
+    for (int n = 0; n < names.size(); n++) begin
+      string stem = {folder, names[n]};
       int in_count;
       int out_count;
       pra_model offline = new();
@@ -1213,6 +1473,7 @@ module batfish_pra_tb;
       "reset": test_reset();
       "passes": test_passes();
       "cases": test_cases();
+      "residue": test_residue();
       "workload": test_workload();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/pra_tb_pkg.sv b/tb/pra_tb_pkg.sv
index aaeca7b..cd54fbd 100644
--- a/tb/pra_tb_pkg.sv
+++ b/tb/pra_tb_pkg.sv
@@ -184,6 +184,7 @@ package pra_tb_pkg;
     int top_position;
     int top_grant;
     int zeroed;
+    longint residue;
     int fill[ORDERS_MAX];
 
     // Apply the allocation rule to a level with its copied class entry.
@@ -191,7 +192,7 @@ package pra_tb_pkg;
       longint rem_aggressor;
       longint rem_total;
       longint share_sum;
-      longint residue;
+      longint left;
       int top;
       int n = level.orders;
 
@@ -201,6 +202,7 @@ package pra_tb_pkg;
       top_position = 0;
       top_grant = 0;
       zeroed = 0;
+      residue = 0;
       for (int i = 0; i < ORDERS_MAX; i++)
         fill[i] = 0;
 
@@ -250,25 +252,28 @@ package pra_tb_pkg;
 
       // leftover passes, several rounds at once when the residue covers them
       residue = rem_aggressor - share_sum;
-      while (residue > 0) begin
+      if (residue < 0 || residue > rem_aggressor)
+        $fatal(1, "model: residue %0d outside 0 to A' = %0d", residue, rem_aggressor);
+      left = residue;
+      while (left > 0) begin
         longint open = 0;
         longint rounds = 1;
         longint cap;
         for (int i = 0; i < n; i++)
           if (level.quantity[i] > fill[i])
             open++;
-        if (residue >= 2 * open * entry.quantum)
-          rounds = residue / (open * entry.quantum);
+        if (left >= 2 * open * entry.quantum)
+          rounds = left / (open * entry.quantum);
         cap = rounds * entry.quantum;
         for (int i = 0; i < n; i++) begin
           longint room = level.quantity[i] - fill[i];
           longint grant = cap;
           if (room < grant)
             grant = room;
-          if (residue < grant)
-            grant = residue;
+          if (left < grant)
+            grant = left;
           fill[i] += int'(grant);
-          residue -= grant;
+          left -= grant;
         end
         passes++;
       end
@@ -294,6 +299,7 @@ package pra_tb_pkg;
     bit is_level;
     int orders;
     int passes;
+    longint residue;
     longint header_edge;
     longint last_in_edge;
     longint first_out_edge;
@@ -416,6 +422,7 @@ package pra_tb_pkg;
         value[119:96] = result.filled[23:0];
         value[143:120] = result.total[23:0];
         value[159:144] = result.passes[15:0];
+        value[215:192] = result.residue[23:0];
         if (result.top_present) begin
           value[175:160] = result.top_grant[15:0];
           value[183:176] = result.top_position[7:0];
@@ -443,8 +450,9 @@ package pra_tb_pkg;
       packet.is_level = 1;
       packet.orders = level.orders;
       packet.passes = result.passes;
-      packet.text = $sformatf("level class %0d N=%0d A=%0d T=%0d passes=%0d", level.product_class,
-                              level.orders, level.aggressor, result.total, result.passes);
+      packet.residue = result.residue;
+      packet.text = $sformatf("level class %0d N=%0d A=%0d T=%0d passes=%0d R=%0d", level.product_class,
+                              level.orders, level.aggressor, result.total, result.passes, result.residue);
       return packet;
     endfunction
   endclass
@@ -453,12 +461,14 @@ package pra_tb_pkg;
   function automatic string describe(beat_t beat, bit header);
     if (!header)
       return $sformatf("records %h", beat);
+    // Keep each format a single literal, because a concatenated format is printed as data by Verilator
     if (beat[1:0] == KIND_LEVEL)
-      return $sformatf({"fill header status=%0d class=%0d N=%0d A=%0d tag=%h filled=%0d T=%0d ",
-                        "passes=%0d grant=%0d position=%0d present=%0d reserved=%h/%h/%h"},
-                       beat[3:2], beat[7:4], beat[16:8], beat[55:32], beat[95:64], beat[119:96],
-                       beat[143:120], beat[159:144], beat[175:160], beat[183:176], beat[184],
-                       beat[31:17], beat[63:56], beat[255:185]);
+      return {$sformatf("fill header status=%0d class=%0d N=%0d A=%0d tag=%h filled=%0d T=%0d ",
+                        beat[3:2], beat[7:4], beat[16:8], beat[55:32], beat[95:64], beat[119:96],
+                        beat[143:120]),
+              $sformatf("passes=%0d grant=%0d position=%0d present=%0d R=%0d reserved=%h/%h/%h/%h",
+                        beat[159:144], beat[175:160], beat[183:176], beat[184], beat[215:192],
+                        beat[31:17], beat[63:56], beat[191:185], beat[255:216])};
     return $sformatf("answer kind=%0d status=%0d class=%0d L=%0d Q=%0d P=%0d tag=%h reserved=%h/%h/%h",
                      beat[1:0], beat[3:2], beat[7:4], beat[31:16], beat[47:32], beat[55:48],
                      beat[95:64], beat[15:8], beat[63:56], beat[255:96]);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 4f57c14..2141a2b 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,10 +1,11 @@
 #!/usr/bin/env python3
 """Testbench case generator
 
-Every .hex file in tests/cases/ is generated by this script from the
+Every file in tests/cases/eco1/ is generated by this script from the
 reference model in model/batfish_pra.py. Run it from anywhere with
 ``python3 tests/gen_cases.py`` after a change to the model or to the cases
-below, and commit the script and its output together.
+below, and commit the script and its output together. The .hex files in
+tests/cases/ itself are the release 1.0 output and are not rewritten.
 """
 
 import argparse
@@ -18,7 +19,8 @@ import batfish_pra as model  # noqa: E402
 
 MAX_QUANTITY = 65535
 MAX_AGGRESSOR = (1 << 24) - 1
-INGRESS_BUDGET = 3000
+HARDEST_RESIDUE = 16776959
+INGRESS_BUDGET = 3800
 
 # Ratio width used only to pick divisions that a truncated ratio gets wrong
 ESTIMATE_BITS = 20
@@ -34,6 +36,7 @@ class Case:
         self.rng = random.Random(seed)
         self.beats: list[int] = []
         self.packets = 0
+        self.rejected: set[str] = set()
 
     def tag(self) -> int:
         self.packets += 1
@@ -61,6 +64,7 @@ class Case:
         header = (model.place(model.KIND_LEVEL, 1, 0) | model.place(product_class, 7, 4)
                   | model.place(count, 16, 8) | model.place(aggressor, 55, 32) | model.place(self.tag(), 95, 64))
         self.beats.append(header | (self.junk(LEVEL_FIELDS) if junk else 0))
+        self.rejected.add("rejected N = 0" if count == 0 else "rejected N > 256")
 
     def config(self, product_class: int, min_lot: int, quantum: int, fraction: int, junk: bool = False) -> None:
         header = model.config_header(product_class, min_lot, quantum, fraction, self.tag())
@@ -182,6 +186,55 @@ DIRECTED_FEATURES = {
 PASSES_FEATURES = {"1 leftover passes", "2 leftover passes", "3 leftover passes", "multi-round pass"}
 
 
+# Pro-rata residue features
+
+def residue_features(level: model.LevelResult) -> set[str]:
+    allocation = level.allocation
+    aggressor = model.bits(level.header, 55, 32)
+    residue = allocation.residue
+    quantum = level.entry.quantum
+    found = set()
+    if aggressor > allocation.total:
+        found.add("R = 0 with A > T")
+    if aggressor == allocation.total:
+        found.add("R = 0 with A = T")
+    if aggressor >= allocation.total:
+        return found
+    if residue == 0:
+        found.add("R = 0 with A' = 0" if allocation.rem_aggressor == 0 else "R = 0 after the pro-rata step")
+    if residue == HARDEST_RESIDUE:
+        found.add("hardest residue")
+    if residue >= 1 << 23:
+        found.add("R of 24 bits")
+    if residue and residue == quantum - 1:
+        found.add("R = Q - 1")
+    if residue == quantum:
+        found.add("R = Q")
+    if residue == quantum + 1:
+        found.add("R = Q + 1")
+    if allocation.trace:
+        open_orders = allocation.trace[0].open_orders
+        if residue == 2 * open_orders * quantum - 1:
+            found.add("R = 2 O Q - 1")
+        if residue == 2 * open_orders * quantum:
+            found.add("R = 2 O Q")
+    if allocation.top is not None:
+        found.add("top present with R > 0" if residue else "top present with R = 0")
+        if residue and aggressor * level.entry.fraction // 128 > level.quantities[allocation.top]:
+            found.add("top grant capped with R > 0")
+    return found
+
+
+RESIDUE_FEATURES = {
+    "cover": {"R = 0 with A > T", "R = 0 with A = T"},
+    "exact": {"R = 0 after the pro-rata step", "R = 0 with A' = 0", "top present with R = 0"},
+    "hardest": {"hardest residue", "R of 24 bits"},
+    "quantum": {"R = Q - 1", "R = Q", "R = Q + 1", "R = 2 O Q - 1", "R = 2 O Q"},
+    "rejected": {"rejected N = 0", "rejected N > 256"},
+    "top": {"top present with R > 0", "top present with R = 0", "top grant capped with R > 0"},
+}
+
+
 # Cases
 
 def directed_case() -> Case:
@@ -500,6 +553,169 @@ def random_case() -> Case:
     return case
 
 
+def large_residue_level(case: Case, product_class: int) -> None:
+    """Level of the class (65535, 1, 0) with every share zeroed, so R = A"""
+    rng = case.rng
+    count = rng.randint(1, 64)
+    quantities = [rng.randint(1, MAX_QUANTITY) for _ in range(count)]
+    case.level(product_class, rng.randint(sum(quantities) // 2, sum(quantities) - 1), quantities)
+
+
+def cover_case() -> Case:
+    case = Case("cover", 606)
+    rng = case.rng
+    case.config(1, 65535, 1, 0)
+    case.config(2, 1, 3, 128)
+
+    # full fills beside large residues on both parities
+    full = [MAX_QUANTITY] * 256
+    large_residue_level(case, 1)
+    case.level(0, MAX_AGGRESSOR, full)
+    large_residue_level(case, 1)
+    case.level(2, sum(full), full)
+    case.level(2, 70000, [10, 20, 0, 5, MAX_QUANTITY])
+    large_residue_level(case, 1)
+    large_residue_level(case, 1)
+    case.level(0, 35, [10, 20, 0, 5])
+    case.level(0, 0, [0, 0, 0])
+    large_residue_level(case, 1)
+    case.level(1, 5, [0] * 9)
+    case.level(1, 65535, [MAX_QUANTITY], junk=True)
+    large_residue_level(case, 1)
+    for _ in range(4):
+        quantities = [rng.randint(0, 3000) for _ in range(rng.randint(1, 40))]
+        case.level(rng.choice([0, 1, 2]), sum(quantities) + rng.choice([0, 1, rng.randint(2, 5000)]), quantities)
+        large_residue_level(case, 1)
+    return case
+
+
+def exact_case() -> Case:
+    case = Case("exact", 707)
+    rng = case.rng
+    case.config(1, 65535, 1, 0)
+    case.config(3, 1, 4, 64)
+    case.config(4, 1, 4, 128)
+    case.config(5, 100, 2, 0)
+
+    # shares that sum exactly to A'
+    large_residue_level(case, 1)
+    case.level(0, 30, [10, 20, 30])
+    large_residue_level(case, 1)
+    case.level(0, 256 * 500, [1000] * 256)
+    case.level(0, 100, [100, 100, 0])
+    large_residue_level(case, 1)
+    case.level(5, 3000, [1000, 2000, 3000])
+    case.level(3, 415, [197, 263])
+    large_residue_level(case, 1)
+    case.level(3, 99, [13, 160])
+
+    # A' = 0
+    case.level(0, 0, [5, 6, 7])
+    large_residue_level(case, 1)
+    case.level(4, 400, [500, 50])
+    case.level(4, 0, [MAX_QUANTITY] * 64)
+    large_residue_level(case, 1)
+    for _ in range(3):
+        count = rng.randint(2, 64)
+        share = rng.randint(1, 500)
+        case.level(0, share * count, [2 * share] * count)
+        large_residue_level(case, 1)
+    return case
+
+
+def hardest_case() -> Case:
+    case = Case("hardest", 808)
+    case.config(1, 65535, 1, 0)
+    case.config(9, 65535, 1, 1)
+    full = [MAX_QUANTITY] * 256
+
+    # the hardest level on both parities, its one-order version and a top order
+    case.level(1, sum(full) - 1, full)
+    case.level(1, sum(full) - 1, full)
+    case.level(1, MAX_QUANTITY - 1, [MAX_QUANTITY])
+    case.level(1, sum(full) - 1, full)
+    case.level(9, sum(full) - 1, full)
+    case.level(1, 1 << 23, full[:129])
+    case.level(0, sum(full) - 1, full)
+    return case
+
+
+def quantum_case() -> Case:
+    case = Case("quantum", 909)
+    rng = case.rng
+
+    # R = A around one quantum, every share zeroed
+    case.config(1, 65535, 100, 0)
+    quantities = [50, 80, 200, 0, 65000]
+    for aggressor in [99, 100, 101, 1, 99, 0]:
+        case.level(1, aggressor, quantities)
+
+    # R = A around two rounds for every open order
+    case.config(2, 65535, 7, 0)
+    for aggressor in [139, 140, 141, 279, 280]:
+        case.level(2, aggressor, [50] * 10)
+
+    # pro-rata residues around the quantum
+    case.config(3, 1, 5, 0)
+    wanted = [4, 5, 6, 5, 4, 6]
+    while wanted:
+        quantities = [rng.randint(1, 3000) for _ in range(10)]
+        aggressor = rng.randint(1, sum(quantities) - 1)
+        if model.allocate(quantities, aggressor, model.ClassEntry(1, 5, 0)).residue == wanted[0]:
+            case.level(3, aggressor, quantities)
+            wanted.pop(0)
+
+    # large quanta and residues across the upper bits
+    case.config(4, 65535, MAX_QUANTITY, 0)
+    for aggressor in [MAX_QUANTITY - 1, MAX_QUANTITY, MAX_QUANTITY + 1, 0x5A5A5A, 0xA5A5A5]:
+        case.level(4, aggressor, [MAX_QUANTITY] * (aggressor // MAX_QUANTITY + 2))
+    return case
+
+
+def rejected_case() -> Case:
+    case = Case("rejected", 1010)
+    rng = case.rng
+    case.config(1, 65535, 1, 0)
+
+    # rejected levels between large residues on both parities
+    large_residue_level(case, 1)
+    case.malformed_level(1, MAX_AGGRESSOR, 0)
+    large_residue_level(case, 1)
+    case.malformed_level(1, MAX_AGGRESSOR, 257, junk=True)
+    case.malformed_level(0, rng.getrandbits(24), 511)
+    large_residue_level(case, 1)
+    large_residue_level(case, 1)
+    for count in [0, 300, 0, 384, 258, 0]:
+        case.malformed_level(rng.randrange(16), rng.getrandbits(24), count, junk=rng.random() < 0.5)
+        large_residue_level(case, 1)
+    case.malformed_level(15, MAX_AGGRESSOR, 0, junk=True)
+    return case
+
+
+def top_case() -> Case:
+    case = Case("top", 1111)
+    rng = case.rng
+    case.config(1, 1, 4, 128)
+    case.config(2, 31, 2, 64)
+    case.config(3, 1000, 7, 100)
+    case.config(4, 1, 1, 1)
+    case.config(5, 20000, 3, 127)
+
+    # top-order grants beside a residue
+    case.level(1, 80, [3, 50, 50])
+    case.level(1, 400, [500, 50, 50])
+    case.level(2, 40, [10, 20, 30, 40, 50])
+    case.level(3, 900, [5] * 255 + [1000])
+    case.level(4, 200, [300, 50, 50])
+    case.level(4, 1, [10, 50, 50])
+    case.level(1, 1000, [MAX_QUANTITY])
+    case.level(5, 3000000, [(index * 257) % 65536 for index in range(256)])
+    for product_class in [1, 2, 3, 4, 5]:
+        quantities = [rng.randint(0, MAX_QUANTITY) for _ in range(rng.randint(1, 256))]
+        case.level(product_class, rng.randint(0, sum(quantities) - 1), quantities)
+    return case
+
+
 def write_case(case: Case, folder: Path) -> dict:
     engine = model.Engine()
     egress = engine.run(case.beats)
@@ -511,9 +727,16 @@ def write_case(case: Case, folder: Path) -> dict:
     for level in engine.levels:
         found |= level_features(level)
     passes = [level.allocation.passes for level in engine.levels]
+    residues = [level.allocation.residue for level in engine.levels]
     print(f"{case.name}: {case.packets} packets, {len(engine.levels)} levels, {len(case.beats)} ingress beats,"
-          f" {len(egress)} egress beats, most passes {max(passes, default=0)}")
-    return {"found": found, "beats": len(case.beats), "engine": engine}
+          f" {len(egress)} egress beats, most passes {max(passes, default=0)}, largest R {max(residues, default=0)}")
+    residue_found = set(case.rejected)
+    for level in engine.levels:
+        residue_found |= residue_features(level)
+    bits = 0
+    for residue in residues:
+        bits |= residue
+    return {"found": found, "residue": residue_found, "bits": bits, "beats": len(case.beats), "engine": engine}
 
 
 def division_features(engine: model.Engine) -> set[str]:
@@ -560,16 +783,18 @@ def division_features(engine: model.Engine) -> set[str]:
 
 def main() -> int:
     parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
-    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "eco1")
     arguments = parser.parse_args()
     arguments.out.mkdir(parents=True, exist_ok=True)
 
-    # build and write every case
+    # build and write every case, then list them for the testbench
     results = {}
-    for build in [directed_case, division_case, config_case, passes_case, random_case]:
+    for build in [directed_case, division_case, config_case, passes_case, random_case,
+                  cover_case, exact_case, hardest_case, quantum_case, rejected_case, top_case]:
         case = build()
         results[case.name] = write_case(case, arguments.out)
     results["division"]["found"] |= division_features(results["division"]["engine"])
+    (arguments.out / "cases.txt").write_text("".join(f"{name}\n" for name in results))
 
     # check coverage and size
     problems = []
@@ -580,6 +805,19 @@ def main() -> int:
             problems.append(f"{name} misses {sorted(missing)}")
         else:
             print(f"{name} covers all {len(wanted)} listed features")
+    for name, wanted in RESIDUE_FEATURES.items():
+        missing = wanted - results[name]["residue"]
+        if missing:
+            problems.append(f"{name} misses {sorted(missing)}")
+        else:
+            print(f"{name} covers all {len(wanted)} listed residue features")
+    bits = 0
+    for result in results.values():
+        bits |= result["bits"]
+    if bits != MAX_AGGRESSOR:
+        problems.append(f"no residue sets bits {MAX_AGGRESSOR & ~bits:06x} of the field")
+    else:
+        print("every bit of the residue field is set in some level")
     total = sum(result["beats"] for result in results.values())
     print(f"total ingress beats {total} (budget {INGRESS_BUDGET})")
     if total > INGRESS_BUDGET:
diff --git a/tests/test_model.py b/tests/test_model.py
index eeff9d0..0aedfbf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -16,9 +16,14 @@ FAULTS = {
     "top-cap": ("top_grant", lambda quantity, aggressor, fraction: aggressor * fraction // 128),
     "rounds": ("leftover_rounds",
                lambda residue, open_orders, quantum: -(-residue // (open_orders * quantum))),
+    "residue-field": ("fill_header",
+                      lambda header, status, allocation, plain=model.fill_header:
+                      plain(header, status, allocation) & ~(0xffffff << 192)),
 }
 
 CASES = ["config", "directed", "division", "passes", "random"]
+RESIDUE_CASES = ["cover", "exact", "hardest", "quantum", "rejected", "top"]
+RESIDUE_FIELD = 0xffffff << 192
 
 failures: list[str] = []
 checked = {"levels": 0, "packets": 0}
@@ -42,7 +47,7 @@ def cached_reference(quantities, aggressor, min_lot, quantum, fraction):
     count = len(quantities)
     total = sum(quantities)
     if aggressor >= total:
-        return {"fills": list(quantities), "top": None, "grant": 0, "raw": None, "states": []}
+        return {"fills": list(quantities), "top": None, "grant": 0, "raw": None, "residue": 0, "states": []}
 
     top = None
     if fraction > 0:
@@ -63,6 +68,7 @@ def cached_reference(quantities, aggressor, min_lot, quantum, fraction):
         fills[top] += grant
 
     residue = rem_aggressor - (sum(fills) - grant)
+    pro_rata_residue = residue
     states = []
     while residue > 0:
         opened = sum(1 for index in range(count) if fills[index] < quantities[index])
@@ -71,7 +77,8 @@ def cached_reference(quantities, aggressor, min_lot, quantum, fraction):
             given = min(quantum, quantities[index] - fills[index], residue)
             fills[index] += given
             residue -= given
-    return {"fills": fills, "top": top, "grant": grant, "raw": raw, "states": states}
+    return {"fills": fills, "top": top, "grant": grant, "raw": raw, "residue": pro_rata_residue,
+            "states": states}
 
 
 def grouped_passes(states, quantum):
@@ -123,6 +130,12 @@ def check_level(where, quantities, aggressor, entry):
         elif any(0 < share < min_lot for share in result.shares):
             fail(where, "a share under the minimum lot was kept")
 
+    # check the pro-rata residue
+    if result.residue != reference["residue"]:
+        fail(where, f"pro-rata residue {result.residue}, the rule gives {reference['residue']}")
+    if aggressor >= total and result.residue:
+        fail(where, f"pro-rata residue {result.residue} with A >= T")
+
     # check fills against the rule and single rounds
     if fills != reference["fills"]:
         fail(where, "fills differ from the rule")
@@ -230,9 +243,11 @@ def run_levels(seed, count):
     result = check_level("worst case", quantities, sum(quantities) - 1, entry(65535, 1, 0))
     if result is not None:
         print(f"  {result.passes} passes, rounds {[record.rounds for record in result.trace]},"
-              f" {time.time() - started:.1f} s with both single-round runs")
+              f" residue {result.residue}, {time.time() - started:.1f} s with both single-round runs")
         if result.passes != 2:
             fail("worst case", f"{result.passes} passes, expected 2")
+        if result.residue != 16776959:
+            fail("worst case", f"pro-rata residue {result.residue}, expected 16776959")
     result = check_level("worst case, one order", [65535], 65534, entry(65535, 1, 0))
     if result is not None:
         print(f"  one order: {result.passes} pass, rounds {[record.rounds for record in result.trace]}")
@@ -362,9 +377,12 @@ def check_egress(where, packets, egress):
             passes = len(grouped_passes(reference["states"], quantum)[0])
             top = reference["top"]
             expected = (1 | (product_class << 4) | (len(orders) << 8) | (aggressor << 32) | (tag << 64)
-                        | (min(aggressor, sum(quantities)) << 96) | (sum(quantities) << 120) | (passes << 144))
+                        | (min(aggressor, sum(quantities)) << 96) | (sum(quantities) << 120) | (passes << 144)
+                        | (reference["residue"] << 192))
             if top is not None:
                 expected |= (reference["grant"] << 160) | (top << 176) | (1 << 184)
+            if field(beat, 215, 192) != reference["residue"]:
+                fail(label, f"residue field {field(beat, 215, 192)}, expected {reference['residue']}")
             if beat != expected:
                 fail(label, f"fill header {beat:064x}, expected {expected:064x}")
             records = egress[position:position + -(-len(orders) // 8)]
@@ -377,6 +395,8 @@ def check_egress(where, packets, egress):
         elif kind == "rejected level":
             _, aggressor, count, product_class, tag = packet
             expected = 1 | (1 << 2) | (product_class << 4) | (count << 8) | (aggressor << 32) | (tag << 64)
+            if field(beat, 215, 192):
+                fail(label, f"residue field {field(beat, 215, 192)} in a rejected level, expected 0")
             if beat != expected:
                 fail(label, f"fill header {beat:064x}, expected {expected:064x}")
 
@@ -515,12 +535,62 @@ def read_hex(path):
     return [int(line, 16) for line in lines[:-1]]
 
 
+def header_positions(packets):
+    positions = []
+    position = 0
+    for packet in packets:
+        positions.append(position)
+        position += 1 + (-(-len(packet[2]) // 8) if packet[0] == "level" else 0)
+    return positions
+
+
+def compare_release(folder, release):
+    print(f"release cases: {release} against {folder}, bits 215:192 of fill headers aside")
+    for name in CASES:
+        where = f"release case {name}"
+        try:
+            ingress = read_hex(release / f"{name}.in.hex")
+            egress = read_hex(release / f"{name}.out.hex")
+            same_ingress = read_hex(folder / f"{name}.in.hex")
+            new_egress = read_hex(folder / f"{name}.out.hex")
+            packets = parse_packets(ingress)
+        except (OSError, ValueError) as error:
+            fail(where, str(error))
+            continue
+        if ingress != same_ingress:
+            fail(where, "ingress beats differ")
+            continue
+        if len(egress) != len(new_egress):
+            fail(where, f"{len(egress)} egress beats in the release, {len(new_egress)} now")
+            continue
+        headers = {position for position, packet in zip(header_positions(packets), packets)
+                   if packet[0] in ("level", "rejected level")}
+        carried = 0
+        for index, (old, new) in enumerate(zip(egress, new_egress)):
+            if index in headers:
+                if field(old, 215, 192):
+                    fail(where, f"release fill header {index} has bits 215:192 set")
+                if old != new & ~RESIDUE_FIELD:
+                    fail(where, f"fill header {index} differs outside bits 215:192")
+                carried += field(new, 215, 192) != 0
+            elif old != new:
+                fail(where, f"egress beat {index} differs, only fill headers may change")
+        print(f"  {name}: {len(headers)} fill headers, {carried} with a residue")
+
+
 def run_case_files(folder):
     names = sorted(path.name[:-len(".in.hex")] for path in folder.glob("*.in.hex"))
     print(f"case files: {', '.join(names)} in {folder}")
-    missing = sorted(set(CASES) - set(names))
+    missing = sorted(set(CASES + RESIDUE_CASES) - set(names))
     if missing:
         fail("case files", f"no {', '.join(missing)} in {folder}")
+    try:
+        listed = (folder / "cases.txt").read_text().split()
+    except OSError as error:
+        listed = []
+        fail("case files", str(error))
+    if sorted(listed) != names or len(set(listed)) != len(listed):
+        fail("case files", f"cases.txt lists {listed}, the folder holds {names}")
     for name in names:
         where = f"case {name}"
         try:
@@ -551,8 +621,10 @@ def main():
     parser.add_argument("--seed", type=int, default=20261)
     parser.add_argument("--levels", type=int, default=4000)
     parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in the model")
-    parser.add_argument("--cases", type=Path, default=Path(__file__).resolve().parent / "cases",
+    parser.add_argument("--cases", type=Path, default=Path(__file__).resolve().parent / "cases" / "eco1",
                         help="folder of generated cases to check")
+    parser.add_argument("--release", type=Path, default=Path(__file__).resolve().parent / "cases",
+                        help="folder of the release cases that the generated ones must extend")
     arguments = parser.parse_args()
 
     # plant the fault
@@ -565,6 +637,7 @@ def main():
     run_levels(arguments.seed, arguments.levels)
     run_streams(arguments.seed + 1)
     run_case_files(arguments.cases)
+    compare_release(arguments.cases, arguments.release)
     print(f"checked {checked['levels']} levels and {checked['packets']} packets in {time.time() - started:.1f} s")
     print(f"most leftover passes: {most_passes['passes']} at N = {most_passes['orders']},"
           f" most passes less N: {most_passes['excess']}")
