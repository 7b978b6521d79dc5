// Lane unit testbench
module pra_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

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
  logic [31:0]        payload_in = '0;
  logic               out_valid;
  logic [QTY_W-1:0]   fill;
  logic [31:0]        payload_out;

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
    .payload_in    (payload_in),
    .out_valid     (out_valid),
    .fill          (fill),
    .payload_out   (payload_out)
  );

  always #388 clk = ~clk;

  typedef struct {
    logic [QTY_W-1:0] fill;
    logic [31:0]      payload;
    longint           cycle;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        increments = 0;
  int        decrements = 0;
  int        serial = 0;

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
        if (fill !== e.fill || payload_out !== e.payload || cycle != e.cycle) begin
          $display("ERROR cycle %0d: fill %0d payload %h, expected %0d payload %h at cycle %0d",
                   cycle, fill, payload_out, e.fill, e.payload, e.cycle);
          errors++;
        end
      end
    end
  end

  function automatic logic [QTY_W-1:0] reference(logic [QTY_W-1:0] q, logic is_top);
    longint r;
    longint share;
    if (fill_all) begin
      return q;
    end
    r = is_top ? q - top_grant : q;
    share = (longint'(rem_aggressor) * r) / longint'(rem_total);
    if (share < longint'(min_lot)) begin
      share = 0;
    end
    return QTY_W'(share + (is_top ? top_grant : 0));
  endfunction

  // Set the level-wide operands while the lane is idle
  task automatic set_level(input longint a, input longint t, input longint g, input longint lot, input bit all);
    rem_aggressor = AGG_W'(a);
    rem_total = AGG_W'(t);
    top_grant = QTY_W'(g);
    min_lot = QTY_W'(lot);
    fill_all = all;
    ratio = all ? '0 : RATIO_W'((a << RATIO_FRAC) / t);
  endtask

  // Offer one record in the next cycle
  task automatic offer(input logic [QTY_W-1:0] q, input bit is_top);
    @(negedge clk);
    in_valid = 1'b1;
    quantity = q;
    top = is_top;
    payload_in = 32'(serial) ^ 32'h5a00_0000;
    serial++;
    expected.push_back('{reference(q, is_top), payload_in, cycle + LANE_DEPTH});
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      quantity = $urandom();
      top = $urandom();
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
    $display("pra_lane_tb: %0d records checked, %0d increments, %0d decrements", checked, increments, decrements);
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
