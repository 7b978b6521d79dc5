// Lane unit testbench
module pra_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

  localparam int GUARD = 4;
  localparam int KEPT_COLUMN = RATIO_FRAC - GUARD;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               active = 1'b0;
  logic               in_valid = 1'b0;
  logic [QTY_W-1:0]   quantity = '0;
  logic               top = 1'b0;
  logic [QTY_W-1:0]   top_grant = '0;
  logic [AGG_W-1:0]   rem_aggressor = '0;
  logic [AGG_W-1:0]   rem_total = 24'd1;
  logic [RATIO_W-1:0] ratio = '0;
  logic [QTY_W-1:0]   min_lot = '0;
  logic               fill_all = 1'b0;
  logic [SLOT_W-1:0]  slot_in = '0;
  logic               out_valid;
  logic [QTY_W-1:0]   fill;
  logic [SLOT_W-1:0]  slot_out;
  logic               open;

  pra_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .active        (active),
    .in_valid      (in_valid),
    .quantity      (quantity),
    .top           (top),
    .top_grant     (top_grant),
    .rem_aggressor (rem_aggressor),
    .rem_total     (rem_total),
    .ratio         (ratio),
    .min_lot       (min_lot),
    .fill_all      (fill_all),
    .slot_in       (slot_in),
    .out_valid     (out_valid),
    .fill          (fill),
    .slot_out      (slot_out),
    .open          (open)
  );

  always #388 clk = ~clk;

  // Correction that the share needs over the estimate
  typedef enum int {NEITHER, INCREMENT, DECREMENT, BYPASS} correction_t;

  typedef struct {
    logic [QTY_W-1:0]  fill;
    logic [SLOT_W-1:0] slot;
    logic              open;
    longint            cycle;
    correction_t       correction;
    longint            quantity;
    longint            grant;
    longint            remaining;
    bit                below_lot;
    bit                granted;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        increments = 0;
  int        decrements = 0;

  // case counts over the checked records
  int corrections [4] = '{0, 0, 0, 0};
  int below_lot_empty = 0;
  int below_lot_remaining = 0;
  int fill_all_records = 0;
  int granted_tops = 0;
  int granted_whole = 0;
  int opens = 0;
  int closed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count the corrections taken inside the lane
  always @(posedge clk) begin
    if (dut.valid[7] && dut.increment7) begin
      increments <= increments + 1;
    end
    if (dut.valid[7] && dut.decrement7) begin
      decrements <= decrements + 1;
    end
  end

  // Tally the cases that a checked record met
  function automatic void tally(expected_t e);
    corrections[e.correction]++;
    below_lot_empty += int'(e.below_lot && e.remaining == 0);
    below_lot_remaining += int'(e.below_lot && e.remaining != 0);
    fill_all_records += int'(e.correction == BYPASS);
    granted_tops += int'(e.granted);
    granted_whole += int'(e.granted && e.remaining == 0);
    opens += int'(e.open);
    closed += int'(!e.open);
  endfunction

  // Compare every output with the queue of expected fills
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: output with nothing expected", cycle);
        errors++;
      end else begin
        expected_t e;
        e = expected.pop_front();
        checked++;
        tally(e);
        if (fill !== e.fill || cycle != e.cycle) begin
          $display("ERROR cycle %0d: fill %0d, expected %0d at cycle %0d", cycle, fill, e.fill, e.cycle);
          errors++;
        end
        if (slot_out !== e.slot) begin
          $display("ERROR cycle %0d: slot %h, expected %h", cycle, slot_out, e.slot);
          errors++;
        end
        if (open !== e.open) begin
          $display("ERROR cycle %0d: open %b with fill %0d, expected %b (quantity %0d, grant %0d, remaining %0d, %s)",
                   cycle, open, fill, e.open, e.quantity, e.grant, e.remaining,
                   e.correction == BYPASS ? "fill all" : e.below_lot ? "zeroed below the lot" : "kept");
          errors++;
        end
      end
    end
  end

  // Estimate of the fixed-width product: kept columns, half-unit constant, guard bits off
  function automatic longint estimate(logic [QTY_W-1:0] r, logic [RATIO_W-1:0] f);
    longint sum;
    sum = longint'(1) << (GUARD - 1);
    for (int j = 0; j < RATIO_W; j++) begin
      if (f[j]) begin
        sum += (longint'(r) << j) >> KEPT_COLUMN;
      end
    end
    return sum >> GUARD;
  endfunction

  // Work out the fill, the open flag and the case of one record
  function automatic expected_t reference(logic [QTY_W-1:0] q, logic is_top);
    expected_t e;
    longint r;
    longint share;
    longint guess;
    r = is_top ? q - top_grant : q;
    e.quantity = q;
    e.grant = is_top ? top_grant : 0;
    e.remaining = r;
    e.granted = is_top && top_grant != '0 && !fill_all;
    e.below_lot = 1'b0;
    if (fill_all) begin
      e.fill = q;
      e.correction = BYPASS;
    end else begin
      share = (longint'(rem_aggressor) * r) / longint'(rem_total);
      guess = estimate(QTY_W'(r), ratio);
      case (share - guess)
        0: e.correction = NEITHER;
        1: e.correction = INCREMENT;
        -1: e.correction = DECREMENT;
        default: begin
          $display("ERROR: estimate %0d for share %0d is more than one off (A' %0d, T' %0d, r %0d)", guess, share,
                   rem_aggressor, rem_total, r);
          errors++;
        end
      endcase
      if (share < longint'(min_lot)) begin
        e.below_lot = 1'b1;
        share = 0;
      end
      e.fill = QTY_W'(share + (is_top ? top_grant : 0));
    end
    e.open = e.fill < q;
    return e;
  endfunction

  // Set the level-wide operands while the lane is idle
  // Below fill-all the lane takes A' < T' only, as the reciprocal gives it, and
  // its open_range assertion stops any other level.
  task automatic set_level(input longint a, input longint t, input longint g, input longint lot, input bit all);
    if (!all && a >= t) begin
      $display("ERROR: level of A' %0d and T' %0d is outside the lane's range", a, t);
      errors++;
      a = t - 1;
    end
    rem_aggressor = AGG_W'(a);
    rem_total = AGG_W'(t);
    top_grant = QTY_W'(g);
    min_lot = QTY_W'(lot);
    fill_all = all;
    ratio = all ? '0 : RATIO_W'((a << RATIO_FRAC) / t);
  endtask

  // Offer one record in the next cycle
  task automatic offer(input logic [QTY_W-1:0] q, input bit is_top);
    expected_t e;
    @(negedge clk);
    in_valid = 1'b1;
    quantity = q;
    top = is_top;
    slot_in = SLOT_W'($urandom());
    e = reference(q, is_top);
    e.slot = slot_in;
    e.cycle = cycle + LANE_DEPTH;
    expected.push_back(e);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      quantity = $urandom();
      top = $urandom();
      slot_in = $urandom();
    end
  endtask

  task automatic begin_pass();
    @(negedge clk);
    active = 1'b1;
  endtask

  task automatic end_pass();
    idle(LANE_DEPTH + 1);
    active = 1'b0;
    idle(2);
  endtask

  // Run one record as a pass of its own
  task automatic single(input longint a, input longint t, input longint r);
    set_level(a, t, 0, 0, 1'b0);
    begin_pass();
    offer(QTY_W'(r), 1'b0);
    end_pass();
  endtask

  task automatic check_count(input string name, input int count);
    if (count == 0) begin
      $display("ERROR: no record met the case '%s'", name);
      errors++;
    end
  endtask

  initial begin
    int checked_before;
    $display("pra_lane_tb: LANE_DEPTH %0d", LANE_DEPTH);
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Directed quotient cases
    $display("pra_lane_tb: directed quotients");
    single(7, 8, 3);
    single(1, 2, 1);
    single(1, 2, 65535);
    single(0, 1, 0);
    single(0, 1, 65535);
    single(5, 9, 0);
    single(16777214, 16777215, 65535);
    single(16777214, 16777215, 1);
    single(16776703, 16777215, 65535);
    single(1, 16777215, 65535);
    single(1048575, 1048576, 65535);
    if (increments == 0 || decrements == 0) begin
      $display("ERROR: directed cases took %0d increments and %0d decrements", increments, decrements);
      errors++;
    end

    // Minimum lot
    $display("pra_lane_tb: minimum lot");
    set_level(1000, 3000, 0, 100, 1'b0);
    begin_pass();
    for (int q = 290; q < 320; q++) begin
      offer(QTY_W'(q), 1'b0);
    end
    offer(16'd65535, 1'b0);
    offer(16'd0, 1'b0);
    end_pass();

    // Top order with its grant
    $display("pra_lane_tb: top order");
    set_level(5000, 9000, 700, 50, 1'b0);
    begin_pass();
    offer(16'd20, 1'b0);
    offer(16'd900, 1'b1);
    offer(16'd3000, 1'b0);
    offer(16'd40, 1'b0);
    end_pass();
    set_level(100, 60000, 300, 200, 1'b0);
    begin_pass();
    offer(16'd300, 1'b1);
    offer(16'd301, 1'b0);
    end_pass();

    // Whole level filled
    $display("pra_lane_tb: fill all");
    set_level(70000, 65000, 0, 60000, 1'b1);
    begin_pass();
    for (int k = 0; k < 12; k++) begin
      offer(QTY_W'($urandom()), k == 3);
    end
    offer(16'd0, 1'b0);
    offer(16'd65535, 1'b0);
    end_pass();

    // Shares one below the remaining quantity, with each correction
    $display("pra_lane_tb: shares next to the remaining quantity");
    set_level(7, 8, 0, 0, 1'b0);
    begin_pass();
    for (int q = 0; q < 16; q++) begin
      offer(QTY_W'(q), 1'b0);
    end
    end_pass();
    set_level(16777214, 16777215, 2, 0, 1'b0);
    begin_pass();
    for (int k = 0; k < 24; k++) begin
      offer(k == 5 ? 16'd2 : 16'hffff - QTY_W'(k * 7), k == 5);
    end
    end_pass();

    // Top orders granted whole, beside records with and without a remainder
    $display("pra_lane_tb: top orders granted whole");
    for (int level = 0; level < 6; level++) begin
      longint t;
      longint g;
      t = (level == 0) ? 2 : 2 + $urandom_range(24'hfffffd);
      g = (level == 0) ? 1 : 1 + $urandom_range(level < 3 ? 40 : 65534);
      set_level(t - 1 - (level % 2) * $urandom_range(t / 4), t, g, level < 3 ? 0 : 1 + $urandom_range(4000), 1'b0);
      begin_pass();
      for (int k = 0; k < 32; k++) begin
        logic [QTY_W-1:0] q;
        bit is_top;
        is_top = k % 4 == 1;
        case (k % 4)
          0: q = QTY_W'($urandom());
          1: q = (k % 8 == 1) ? top_grant : top_grant + QTY_W'($urandom_range(2));
          2: q = '0;
          default: q = QTY_W'($urandom_range(2 * min_lot + 8));
        endcase
        if (is_top && q < top_grant) begin
          q = top_grant;
        end
        offer(q, is_top);
      end
      offer(16'd0, 1'b0);
      offer(16'd65535, 1'b0);
      end_pass();
    end

    // Random levels with gaps
    $display("pra_lane_tb: random levels");
    for (int level = 0; level < 300; level++) begin
      longint t;
      longint a;
      longint g;
      longint lot;
      int top_position;
      int count;
      case (level % 4)
        0: t = 1 + ($urandom() % 24'hffffff);
        1: t = 1 + ($urandom() % 1000);
        2: t = 24'hffffff - ($urandom() % 4096);
        default: t = 1 << ($urandom() % 24);
      endcase
      a = (level % 4 == 2) ? t - 1 - ($urandom() % 1024) : longint'($urandom()) % t;
      if (a < 0) begin
        a = 0;
      end
      lot = (level % 3 == 0) ? ($urandom() % 64) : 0;
      top_position = $urandom() % 40;
      g = $urandom() % 65536;
      count = 1 + ($urandom() % 32);
      set_level(a, t, top_position < count ? g : 0, lot, level % 50 == 7);
      begin_pass();
      for (int k = 0; k < count; k++) begin
        logic [QTY_W-1:0] q;
        q = (level % 5 == 0) ? 16'hffff - QTY_W'($urandom() % 512) : QTY_W'($urandom());
        if (level % 7 == 3 && $urandom_range(3) == 0) begin
          q = '0;
        end
        if (k == top_position && q < top_grant) begin
          q = top_grant;
        end
        offer(q, k == top_position);
        if ($urandom() % 4 == 0) begin
          idle(1 + $urandom() % 3);
        end
      end
      end_pass();
      if (level % 50 == 49) begin
        $display("pra_lane_tb: %0d levels, %0d records checked, %0d errors", level + 1, checked, errors);
      end
    end

    // Reset in mid-pass leaves no output behind
    $display("pra_lane_tb: reset in mid-pass");
    set_level(123, 4567, 0, 0, 1'b0);
    begin_pass();
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      in_valid = 1'b1;
      quantity = QTY_W'($urandom());
      slot_in = SLOT_W'($urandom());
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    idle(16);
    checked_before = checked;
    rst_n = 1'b1;
    end_pass();
    if (checked != checked_before) begin
      $display("ERROR: %0d outputs after reset", checked - checked_before);
      errors++;
    end
    single(7, 8, 3);

    idle(4);
    if (expected.size() != 0) begin
      $display("ERROR: %0d expected outputs never came", expected.size());
      errors++;
    end

    // Report the cases met, and fail on any that none reached
    $display("pra_lane_tb: %0d records checked, %0d increments, %0d decrements seen in the lane", checked, increments,
             decrements);
    $display("pra_lane_tb: corrections: %0d increment, %0d decrement, %0d neither", corrections[INCREMENT],
             corrections[DECREMENT], corrections[NEITHER]);
    $display("pra_lane_tb: below the lot: %0d with nothing remaining, %0d with a remainder", below_lot_empty,
             below_lot_remaining);
    $display("pra_lane_tb: %0d records of fill-all levels, %0d top orders with a grant (%0d granted whole)",
             fill_all_records, granted_tops, granted_whole);
    $display("pra_lane_tb: %0d open, %0d closed", opens, closed);
    if (increments != corrections[INCREMENT] || decrements != corrections[DECREMENT]) begin
      $display("ERROR: the lane took %0d increments and %0d decrements, the estimate model %0d and %0d", increments,
               decrements, corrections[INCREMENT], corrections[DECREMENT]);
      errors++;
    end
    check_count("increment", corrections[INCREMENT]);
    check_count("decrement", corrections[DECREMENT]);
    check_count("neither", corrections[NEITHER]);
    check_count("below the lot, nothing remaining", below_lot_empty);
    check_count("below the lot, a remainder", below_lot_remaining);
    check_count("fill all", fill_all_records);
    check_count("top order with a grant", granted_tops);
    check_count("top order granted whole", granted_whole);
    check_count("open", opens);
    check_count("closed", closed);
    if (errors == 0) begin
      $display("PASS pra_lane_tb");
    end else begin
      $display("FAIL pra_lane_tb (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("FAIL pra_lane_tb (watchdog)");
    $finish;
  end

endmodule
