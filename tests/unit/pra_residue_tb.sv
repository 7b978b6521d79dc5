// Residue unit testbench
module pra_residue_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

  localparam int ROW_W = RECORDS * QTY_W;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [AGG_W-1:0]   residue_in = '0;
  logic [AGG_W-1:0]   rounds = 24'd1;
  logic [QTY_W-1:0]   quantum = 16'd1;
  logic               ready;
  logic               row_valid = 1'b0;
  logic [ROW_W-1:0]   row_quantity = '0;
  logic [ROW_W-1:0]   row_fill = '0;
  logic [63:0]        row_payload = '0;
  logic               out_valid;
  logic [ROW_W-1:0]   out_fill;
  logic [63:0]        out_payload;
  logic [AGG_W-1:0]   residue;
  logic [COUNT_W-1:0] open_count;

  pra_residue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .residue_in   (residue_in),
    .rounds       (rounds),
    .quantum      (quantum),
    .ready        (ready),
    .row_valid    (row_valid),
    .row_quantity (row_quantity),
    .row_fill     (row_fill),
    .row_payload  (row_payload),
    .out_valid    (out_valid),
    .out_fill     (out_fill),
    .out_payload  (out_payload),
    .residue      (residue),
    .open_count   (open_count)
  );

  always #388 clk = ~clk;

  typedef struct {
    logic [ROW_W-1:0] fill;
    logic [63:0]      payload;
    longint           cycle;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        passes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare every output row with the queue
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: output row with nothing expected", cycle);
        errors++;
      end else begin
        expected_t e;
        e = expected.pop_front();
        checked++;
        if (out_fill !== e.fill || out_payload !== e.payload || cycle != e.cycle) begin
          $display("ERROR cycle %0d: fills %h payload %h, expected %h payload %h at cycle %0d",
                   cycle, out_fill, out_payload, e.fill, e.payload, e.cycle);
          errors++;
        end
      end
    end
  end

  // One leftover pass of the allocation rule, granting up to m rounds in one visit
  function automatic void reference(input longint m, input longint q_unit, input longint quantities [],
                                    inout longint fills [], inout longint left, output int opened);
    longint limit;
    longint cap;
    longint grant;
    limit = m * q_unit;
    if (limit > 65535) begin
      limit = 65535;
    end
    opened = 0;
    foreach (quantities[i]) begin
      cap = quantities[i] - fills[i];
      if (cap > limit) begin
        cap = limit;
      end
      grant = (cap < left) ? cap : left;
      fills[i] += grant;
      left -= grant;
      if (fills[i] < quantities[i]) begin
        opened++;
      end
    end
  endfunction

  // Run one pass through the unit
  task automatic pass(input longint r, input longint m, input longint q_unit, input longint quantities [],
                      input longint fills [], input int gap_percent);
    longint left;
    longint after [];
    int opened;
    int rows;
    int waited;
    rows = quantities.size() / RECORDS;
    after = fills;
    left = r;
    reference(m, q_unit, quantities, after, left, opened);

    @(negedge clk);
    start = 1'b1;
    residue_in = AGG_W'(r);
    rounds = AGG_W'(m);
    quantum = QTY_W'(q_unit);
    @(negedge clk);
    start = 1'b0;
    residue_in = $urandom();
    rounds = $urandom();
    quantum = $urandom();
    waited = 0;
    while (!ready) begin
      @(negedge clk);
      waited++;
    end
    if (waited != 2) begin
      $display("ERROR: ready came %0d cycles after start", waited + 1);
      errors++;
    end

    for (int row = 0; row < rows; row++) begin
      expected_t e;
      @(negedge clk);
      while ($urandom() % 100 < gap_percent) begin
        row_valid = 1'b0;
        row_quantity = {8{$urandom()}};
        row_fill = {8{$urandom()}};
        @(negedge clk);
      end
      row_valid = 1'b1;
      for (int k = 0; k < RECORDS; k++) begin
        row_quantity[k*QTY_W +: QTY_W] = QTY_W'(quantities[row * RECORDS + k]);
        row_fill[k*QTY_W +: QTY_W] = QTY_W'(fills[row * RECORDS + k]);
        e.fill[k*QTY_W +: QTY_W] = QTY_W'(after[row * RECORDS + k]);
      end
      row_payload = {$urandom(), $urandom()};
      e.payload = row_payload;
      e.cycle = cycle + RESIDUE_DEPTH;
      expected.push_back(e);
    end
    @(negedge clk);
    row_valid = 1'b0;
    repeat (RESIDUE_DEPTH) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d rows still expected", expected.size());
      errors++;
    end
    if (residue !== AGG_W'(left) || open_count !== COUNT_W'(opened)) begin
      $display("ERROR: residue %0d open %0d, expected %0d open %0d", residue, open_count, left, opened);
      errors++;
    end
    passes++;
  endtask

  // Draw a level of quantities and fills so far
  task automatic draw(input int rows, input int style, output longint quantities [], output longint fills []);
    quantities = new[rows * RECORDS];
    fills = new[rows * RECORDS];
    foreach (quantities[i]) begin
      case (style)
        0: quantities[i] = $urandom() % 65536;
        1: quantities[i] = $urandom() % 20;
        default: quantities[i] = 65535 - ($urandom() % 3);
      endcase
      case ($urandom() % 4)
        0: fills[i] = quantities[i];
        1: fills[i] = 0;
        default: fills[i] = (quantities[i] == 0) ? 0 : $urandom() % (quantities[i] + 1);
      endcase
    end
  endtask

  initial begin
    longint quantities [];
    longint fills [];
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (ready !== 1'b0 || out_valid !== 1'b0 || residue !== '0 || open_count !== '0) begin
      $display("ERROR: outputs not cleared by reset");
      errors++;
    end

    // Single rounds with small and large residues
    $display("pra_residue_tb: single rounds");
    for (int k = 0; k < 200; k++) begin
      draw(1 + $urandom() % 32, k % 3, quantities, fills);
      pass(longint'($urandom() % (k % 2 ? 200 : 1 << 24)), 1, 1 + $urandom() % (k % 4 == 0 ? 65535 : 40),
           quantities, fills, k % 5 == 0 ? 50 : 0);
    end
    $display("pra_residue_tb: %0d passes, %0d rows checked", passes, checked);

    // Multi-round passes equal m single rounds when m x open x Q <= R
    $display("pra_residue_tb: multi-round");
    for (int k = 0; k < 200; k++) begin
      longint m;
      longint q_unit;
      longint r;
      longint open_orders;
      longint single_fills [];
      longint left;
      longint multi_fills [];
      longint multi_left;
      int opened;
      draw(1 + $urandom() % 32, 1 + k % 2, quantities, fills);
      q_unit = 1 + $urandom() % 8;
      m = 2 + $urandom() % 6;
      open_orders = 0;
      foreach (quantities[i]) begin
        open_orders += (fills[i] < quantities[i]);
      end
      r = m * open_orders * q_unit + $urandom() % 50;
      single_fills = fills;
      left = r;
      for (int round = 0; round < m; round++) begin
        reference(1, q_unit, quantities, single_fills, left, opened);
      end
      multi_fills = fills;
      multi_left = r;
      reference(m, q_unit, quantities, multi_fills, multi_left, opened);
      if (single_fills != multi_fills || left != multi_left) begin
        $display("ERROR: %0d rounds at once differ from single rounds", m);
        errors++;
      end
      pass(r, m, q_unit, quantities, fills, k % 3 == 0 ? 40 : 0);
    end
    $display("pra_residue_tb: %0d passes, %0d rows checked", passes, checked);

    // Saturated cap limits and the largest residue
    $display("pra_residue_tb: limits");
    draw(32, 2, quantities, fills);
    pass(24'hffffff, 24'hffffff, 65535, quantities, fills, 0);
    draw(32, 2, quantities, fills);
    pass(24'hffffff, 2, 65535, quantities, fills, 0);
    draw(32, 0, quantities, fills);
    pass(24'hffffff, 70000, 1, quantities, fills, 30);
    draw(5, 0, quantities, fills);
    pass(0, 1, 1, quantities, fills, 0);
    draw(32, 2, quantities, fills);
    pass(1, 1, 1, quantities, fills, 0);

    $display("pra_residue_tb: %0d passes, %0d rows checked", passes, checked);
    if (errors == 0) begin
      $display("PASS pra_residue_tb");
    end else begin
      $display("FAIL pra_residue_tb (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("FAIL pra_residue_tb (watchdog)");
    $finish;
  end

endmodule
