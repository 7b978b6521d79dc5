// Reciprocal unit testbench
module pra_recip_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [AGG_W-1:0]   aggressor = '0;
  logic [AGG_W-1:0]   total = '0;
  logic               top_present = 1'b0;
  logic [QTY_W-1:0]   top_quantity = '0;
  logic [FRAC_W-1:0]  fraction = '0;
  logic               busy;
  logic               done;
  logic               fill_all;
  logic [QTY_W-1:0]   top_grant;
  logic [AGG_W-1:0]   rem_aggressor;
  logic [AGG_W-1:0]   rem_total;
  logic [RATIO_W-1:0] ratio;

  pra_recip dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .aggressor     (aggressor),
    .total         (total),
    .top_present   (top_present),
    .top_quantity  (top_quantity),
    .fraction      (fraction),
    .busy          (busy),
    .done          (done),
    .fill_all      (fill_all),
    .top_grant     (top_grant),
    .rem_aggressor (rem_aggressor),
    .rem_total     (rem_total),
    .ratio         (ratio)
  );

  always #388 clk = ~clk;

  int errors = 0;
  int runs = 0;
  int longest = 0;

  // Run one level through the unit and compare with the allocation rule
  task automatic level(input longint a, input longint t, input bit present, input longint q, input longint p);
    longint g;
    longint expected_ratio;
    bit all;
    int cycles;
    all = a >= t;
    g = 0;
    if (!all && present && p != 0) begin
      g = (a * p) / 128;
      if (g > q) begin
        g = q;
      end
    end
    expected_ratio = all ? 0 : ((a - g) << RATIO_FRAC) / (t - g);
    @(negedge clk);
    start = 1'b1;
    aggressor = AGG_W'(a);
    total = AGG_W'(t);
    top_present = present;
    top_quantity = QTY_W'(q);
    fraction = FRAC_W'(p);
    @(negedge clk);
    start = 1'b0;
    aggressor = $urandom();
    total = $urandom();
    top_present = $urandom();
    top_quantity = $urandom();
    fraction = $urandom();
    cycles = 1;
    while (!done && cycles < 40) begin
      if (!busy) begin
        $display("ERROR: busy low before done");
        errors++;
      end
      @(negedge clk);
      cycles++;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    if (cycles > 32 || fill_all !== all || top_grant !== QTY_W'(g) || rem_aggressor !== AGG_W'(a - g)
        || rem_total !== AGG_W'(t - g) || ratio !== RATIO_W'(expected_ratio)) begin
      $display("ERROR: A %0d T %0d top %0d q %0d P %0d: %0d cycles, fill_all %0d g %0d A' %0d T' %0d F %0d",
               a, t, present, q, p, cycles, fill_all, top_grant, rem_aggressor, rem_total, ratio);
      $display("       expected fill_all %0d g %0d A' %0d T' %0d F %0d", all, g, a - g, t - g, expected_ratio);
      errors++;
    end

    // Check busy falls after done and stays low without a start
    for (int idle = 1; idle <= 2; idle++) begin
      @(negedge clk);
      if (busy !== 1'b0) begin
        $display("ERROR: busy high in cycle %0d after done", idle);
        errors++;
      end
      if (done || top_grant !== QTY_W'(g) || ratio !== RATIO_W'(expected_ratio)) begin
        $display("ERROR: result not held after done");
        errors++;
      end
    end
    runs++;
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done) begin
      $display("ERROR: busy or done after reset");
      errors++;
    end

    $display("pra_recip_tb: directed");
    level(7, 8, 0, 0, 0);
    level(0, 1, 1, 5, 128);
    level(100, 100, 1, 50, 64);
    level(101, 100, 1, 50, 64);
    level(0, 0, 0, 0, 0);
    level(99, 100, 1, 100, 128);
    level(99, 100, 1, 30, 128);
    level(16777214, 16777215, 1, 65535, 128);
    level(16777214, 16777215, 1, 65535, 1);
    level(16777214, 16777215, 0, 65535, 127);
    level(1000, 5000, 1, 400, 0);
    level(1000, 5000, 1, 400, 13);
    level(16777215, 16777215, 1, 65535, 128);

    $display("pra_recip_tb: random");
    for (int k = 0; k < 3000; k++) begin
      longint t;
      longint a;
      longint q;
      t = (k % 2 == 0) ? longint'($urandom() % (1 << 24)) : longint'(1 + $urandom() % 5000);
      a = (k % 5 == 0) ? t + longint'($urandom() % 3) - 1 : longint'($urandom()) % (t + 1);
      if (a < 0) begin
        a = 0;
      end
      if (a > 24'hffffff) begin
        a = 24'hffffff;
      end
      q = longint'($urandom() % 65536);
      if (q > t) begin
        q = t;
      end
      level(a, t, $urandom(), q, $urandom() % 129);
    end

    $display("pra_recip_tb: %0d levels, longest %0d cycles", runs, longest);
    if (errors == 0) begin
      $display("PASS pra_recip_tb");
    end else begin
      $display("FAIL pra_recip_tb (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200ms;
    $display("FAIL pra_recip_tb (watchdog)");
    $finish;
  end

endmodule
