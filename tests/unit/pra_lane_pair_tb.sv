// Lane pair unit testbench
module pra_lane_pair_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

  localparam int LANES = RECORDS / 2;
  localparam int WRITE_DELAY = LANE_DEPTH + 1;
  localparam int ROW_W = RECORDS * QTY_W;
  localparam int RESET_CYCLES = 16;
  localparam int TOP_POSITIONS [8] = '{0, 1, 6, 7, 130, 133, 254, 255};

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    active = 1'b0;
  logic                    row_valid = 1'b0;
  logic [RECORDS*32-1:0]   row_data = '0;
  logic [RECORDS-1:0]      row_top = '0;
  logic [QTY_W-1:0]        top_grant = '0;
  logic [AGG_W-1:0]        rem_aggressor = '0;
  logic [AGG_W-1:0]        rem_total = 24'd1;
  logic [RATIO_W-1:0]      ratio = '0;
  logic [QTY_W-1:0]        min_lot = '0;
  logic                    fill_all = 1'b0;

  // pair under test and its four lanes
  logic                    lane_valid;
  logic [LANES*32-1:0]     lane_record;
  logic [LANES-1:0]        lane_top;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES*QTY_W-1:0]  lane_fill;
  logic [LANES*SLOT_W-1:0] lane_slot;
  logic [LANES-1:0]        lane_open;
  logic [LANES-1:0]        fill_valid;
  logic [ROW_W-1:0]        fill_row;
  logic [RECORDS*SLOT_W-1:0] slot_row;
  logic [RECORDS-1:0]      open_row;

  pra_lane_pair #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_top        (row_top),
    .lane_valid     (lane_valid),
    .lane_record    (lane_record),
    .lane_top       (lane_top),
    .lane_out_valid (lane_out_valid),
    .lane_fill      (lane_fill),
    .lane_slot      (lane_slot),
    .lane_open      (lane_open),
    .fill_valid     (fill_valid),
    .fill_row       (fill_row),
    .slot_row       (slot_row),
    .open_row       (open_row)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pra_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .active        (active),
      .in_valid      (lane_valid),
      .quantity      (lane_record[lane*32 +: QTY_W]),
      .top           (lane_top[lane]),
      .top_grant     (top_grant),
      .rem_aggressor (rem_aggressor),
      .rem_total     (rem_total),
      .ratio         (ratio),
      .min_lot       (min_lot),
      .fill_all      (fill_all),
      .slot_in       (lane_record[lane*32 + QTY_W +: SLOT_W]),
      .out_valid     (lane_out_valid[lane]),
      .fill          (lane_fill[lane*QTY_W +: QTY_W]),
      .slot_out      (lane_slot[lane*SLOT_W +: SLOT_W]),
      .open          (lane_open[lane])
    );
  end

  // Reference of eight lanes, one record each, as at eight lanes
  logic [RECORDS-1:0]      reference_valid;
  logic [ROW_W-1:0]        reference_fill;
  logic [RECORDS*SLOT_W-1:0] reference_slot;
  logic [RECORDS-1:0]      reference_open;

  for (genvar k = 0; k < RECORDS; k++) begin : g_reference
    pra_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .active        (active),
      .in_valid      (row_valid),
      .quantity      (row_data[k*32 +: QTY_W]),
      .top           (row_top[k]),
      .top_grant     (top_grant),
      .rem_aggressor (rem_aggressor),
      .rem_total     (rem_total),
      .ratio         (ratio),
      .min_lot       (min_lot),
      .fill_all      (fill_all),
      .slot_in       (row_data[k*32 + QTY_W +: SLOT_W]),
      .out_valid     (reference_valid[k]),
      .fill          (reference_fill[k*QTY_W +: QTY_W]),
      .slot_out      (reference_slot[k*SLOT_W +: SLOT_W]),
      .open          (reference_open[k])
    );
  end

  always #388 clk = ~clk;

  typedef struct {
    logic [RECORDS-1:0]    top;
    logic [ROW_W-1:0]      fill;
    logic [RECORDS*SLOT_W-1:0] slot;
    logic [RECORDS-1:0]    open;
    longint                write_cycle;
    bit                    partial;
    bit                    after_reset;
  } row_t;

  row_t   pending [$];
  longint cycle = 0;
  int     errors = 0;

  // counts
  int rows_sent = 0;
  int rows_written = 0;
  int rows_dropped = 0;
  int rows_back_to_back = 0;
  int rows_after_gap = 0;
  int partial_rows = 0;
  int top_even = 0;
  int top_odd = 0;
  int resets_first_cycle = 0;
  int resets_second_cycle = 0;
  int rows_after_reset = 0;
  int lane_cycles_checked = 0;
  int hold_gate_cycles = 0;
  int even_gate_cycles = 0;
  int open_even = 0;
  int open_odd = 0;
  int closed_even = 0;
  int closed_odd = 0;
  int pairs_even_open_only = 0;
  int pairs_odd_open_only = 0;

  // checker state from the edge before
  bit                    second_expected = 1'b0;
  logic [RECORDS*32-1:0] held_data;
  logic [RECORDS-1:0]    held_top;
  logic                  reference_valid_before = 1'b0;
  logic [ROW_W-1:0]      reference_fill_before;
  logic [RECORDS*SLOT_W-1:0] reference_slot_before;
  logic [RECORDS-1:0]    reference_open_before;
  longint                last_row_cycle = -100;
  logic                  rst_n_before = 1'b0;
  int                    resets_in_traffic = 0;
  int                    rows_since_reset = 0;

  // stimulus state
  int level_top = -1;
  int reset_left = 0;
  int reset_chance = 0;
  bit row_short = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [QTY_W-1:0] share(logic [QTY_W-1:0] q, logic is_top);
    longint r;
    longint result;
    if (fill_all) begin
      return q;
    end
    r = is_top ? q - top_grant : q;
    result = (longint'(rem_aggressor) * r) / longint'(rem_total);
    if (result < longint'(min_lot)) begin
      result = 0;
    end
    return QTY_W'(result + (is_top ? top_grant : 0));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Check the records fed to the lanes in both cycles of a row
  function automatic void check_lane_inputs();
    bit expected_valid;
    expected_valid = row_valid || second_expected;
    if (lane_valid !== expected_valid) begin
      fail($sformatf("lane_valid %b, expected %b (row_valid %b, second cycle %b)", lane_valid, expected_valid,
                     row_valid, second_expected));
      return;
    end
    if (!expected_valid) begin
      return;
    end
    lane_cycles_checked++;
    for (int j = 0; j < LANES; j++) begin
      int k;
      logic [31:0] record;
      logic top;
      k = row_valid ? 2 * j : 2 * j + 1;
      record = row_valid ? row_data[k*32 +: 32] : held_data[k*32 +: 32];
      top = row_valid ? row_top[k] : held_top[k];
      if (lane_record[j*32 +: 32] !== record || lane_top[j] !== top) begin
        fail($sformatf("lane %0d takes record %h top %b in the %s cycle, expected record %0d, %h top %b", j,
                       lane_record[j*32 +: 32], lane_top[j], row_valid ? "first" : "second", k, record, top));
      end
    end
  endfunction

  // Check the two hold clocks run only in the cycles that load their registers
  // Both gates would pass every row through if forced open, so only their
  // enables show the fault.
  function automatic void check_hold_clocks();
    bit first_fill;
    first_fill = pending.size() > 0 && pending[0].write_cycle == cycle + 1;
    hold_gate_cycles += int'(dut.u_hold_gate.gate_enable === 1'b1);
    even_gate_cycles += int'(dut.u_even_gate.gate_enable === 1'b1);
    if (dut.u_hold_gate.gate_enable !== row_valid) begin
      fail($sformatf("row hold clock enable %b with row_valid %b", dut.u_hold_gate.gate_enable, row_valid));
    end
    if (dut.u_even_gate.gate_enable !== first_fill) begin
      fail($sformatf("fill hold clock enable %b, %s", dut.u_even_gate.gate_enable,
                     first_fill ? "the first fills of a row leave the lanes" : "no first fill due"));
    end
  endfunction

  // Check a written row against the reference lanes, the share model and the records read
  function automatic void check_written_row();
    bit expected;
    row_t row;
    expected = pending.size() > 0 && pending[0].write_cycle == cycle;
    if (fill_valid !== {LANES{expected}}) begin
      fail($sformatf("fill_valid %b, %s", fill_valid,
                     expected ? $sformatf("expected the row read at cycle %0d", cycle - WRITE_DELAY)
                              : "no row due in this cycle"));
      if (expected) begin
        void'(pending.pop_front());
      end
      return;
    end
    if (!expected) begin
      return;
    end
    row = pending.pop_front();
    rows_written++;
    rows_after_reset += int'(row.after_reset);
    if (reference_valid_before !== 1'b1) begin
      fail("the reference lanes gave no row in the cycle before the write");
    end
    if (fill_row !== reference_fill_before || slot_row !== reference_slot_before ||
        open_row !== reference_open_before) begin
      fail($sformatf("row read at cycle %0d differs from the eight-lane reference\n  fills    %h\n  expected %h%s%s",
                     cycle - WRITE_DELAY, fill_row, reference_fill_before,
                     $sformatf("\n  slots    %h\n  expected %h", slot_row, reference_slot_before),
                     $sformatf("\n  open     %b\n  expected %b", open_row, reference_open_before)));
    end
    if (fill_row !== row.fill || slot_row !== row.slot || open_row !== row.open) begin
      fail($sformatf("row read at cycle %0d differs from the share model\n  fills    %h\n  expected %h%s%s",
                     cycle - WRITE_DELAY, fill_row, row.fill,
                     $sformatf("\n  slots    %h\n  expected %h", slot_row, row.slot),
                     $sformatf("\n  open     %b\n  expected %b", open_row, row.open)));
    end
    for (int j = 0; j < LANES; j++) begin
      open_even += int'(row.open[2*j]);
      closed_even += int'(!row.open[2*j]);
      open_odd += int'(row.open[2*j + 1]);
      closed_odd += int'(!row.open[2*j + 1]);
      pairs_even_open_only += int'(row.open[2*j] && !row.open[2*j + 1]);
      pairs_odd_open_only += int'(!row.open[2*j] && row.open[2*j + 1]);
    end
    partial_rows += int'(row.partial);
    for (int k = 0; k < RECORDS; k++) begin
      if (row.top[k] && top_grant != '0 && !fill_all) begin
        if (k % 2 == 0) begin
          top_even++;
        end else begin
          top_odd++;
        end
      end
    end
  endfunction

  // Follow every edge
  // A reset drops every row in flight, so no row may be written until new
  // rows have run through the lanes.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (rst_n_before === 1'b1) begin
        resets_in_traffic++;
        resets_first_cycle += int'(row_valid === 1'b1);
        resets_second_cycle += int'(second_expected);
      end
      rows_dropped += pending.size();
      pending.delete();
      second_expected = 1'b0;
      rows_since_reset = 0;
    end else begin
      check_lane_inputs();
      check_hold_clocks();
      check_written_row();
      if (row_valid === 1'b1) begin
        row_t row;
        row.top = row_top;
        for (int k = 0; k < RECORDS; k++) begin
          row.fill[k*QTY_W +: QTY_W] = share(row_data[k*32 +: QTY_W], row_top[k]);
          row.slot[k*SLOT_W +: SLOT_W] = row_data[k*32 + QTY_W +: SLOT_W];
          row.open[k] = row.fill[k*QTY_W +: QTY_W] < row_data[k*32 +: QTY_W];
        end
        row.write_cycle = cycle + WRITE_DELAY;
        row.partial = row_short;
        row.after_reset = resets_in_traffic > 0 && rows_since_reset < 2;
        rows_since_reset++;
        pending.push_back(row);
        rows_sent++;
        if (cycle - last_row_cycle == 2) begin
          rows_back_to_back++;
        end else if (cycle - last_row_cycle > 2 && last_row_cycle >= 0) begin
          rows_after_gap++;
        end
        last_row_cycle = cycle;
        held_data = row_data;
        held_top = row_top;
      end
      second_expected = row_valid === 1'b1;
    end
    rst_n_before = rst_n;
    reference_valid_before = reference_valid[0];
    reference_fill_before = reference_fill;
    reference_slot_before = reference_slot;
    reference_open_before = reference_open;
  end

  // Drive one cycle, a row or noise on the row inputs, with the reset schedule
  task automatic step(input bit valid, input logic [RECORDS*32-1:0] data, input logic [RECORDS-1:0] top,
                      input bit short = 1'b0);
    @(negedge clk);
    if (reset_left == 0 && reset_chance > 0 && $urandom_range(reset_chance - 1) == 0) begin
      reset_left = $urandom_range(RESET_CYCLES + 4, RESET_CYCLES);
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    row_valid = valid;
    row_short = short;
    row_data = valid ? data : {$urandom(), $urandom(), $urandom(), $urandom(),
                               $urandom(), $urandom(), $urandom(), $urandom()};
    row_top = valid ? top : RECORDS'($urandom());
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, '0, '0);
    end
  endtask

  // Set the level-wide operands while the lanes are idle
  task automatic set_level(input longint a, input longint t, input longint g, input longint lot, input bit all);
    rem_aggressor = AGG_W'(a);
    rem_total = AGG_W'(t);
    top_grant = QTY_W'(g);
    min_lot = QTY_W'(lot);
    fill_all = all;
    ratio = all ? '0 : RATIO_W'((a << RATIO_FRAC) / t);
  endtask

  // Pick random level-wide operands, with a grant when a top order is present
  task automatic random_level(input bit has_top);
    longint t;
    longint a;
    case ($urandom_range(3))
      0: t = 1 + ($urandom() % 24'hffffff);
      1: t = 1 + ($urandom() % 1000);
      2: t = 24'hffffff - ($urandom() % 4096);
      default: t = 1 << ($urandom() % 24);
    endcase
    a = longint'($urandom()) % t;
    set_level(a, t, has_top ? 1 + $urandom_range(2000) : 0, ($urandom_range(2) == 0) ? $urandom_range(63) : 0,
              $urandom_range(24) == 0);
  endtask

  // Build row r of a level of count orders, zeroing the records past the count
  function automatic logic [RECORDS*32-1:0] level_row(int r, int count, int style);
    logic [RECORDS*32-1:0] data;
    for (int k = 0; k < RECORDS; k++) begin
      logic [QTY_W-1:0] q;
      case (style)
        0: q = QTY_W'($urandom());
        1: q = 16'hffff - QTY_W'($urandom_range(511));
        2: q = QTY_W'($urandom_range(300));
        default: q = ($urandom_range(2) == 0) ? '0 : QTY_W'($urandom());
      endcase
      if (RECORDS * r + k == level_top && q < top_grant) begin
        q = top_grant;
      end
      data[k*32 +: 32] = (RECORDS * r + k < count) ? {SLOT_W'($urandom()), q} : 32'd0;
    end
    return data;
  endfunction

  function automatic logic [RECORDS-1:0] level_top_flags(int r);
    logic [RECORDS-1:0] flags;
    for (int k = 0; k < RECORDS; k++) begin
      flags[k] = RECORDS * r + k == level_top;
    end
    return flags;
  endfunction

  // Open the lanes, send the rows of one level and drain them
  // Spacing 0 sends a row every second cycle, 1 leaves gaps of one to four
  // cycles, 2 mixes both.
  task automatic send_level(input int count, input int spacing);
    int rows;
    int style;
    rows = (count + RECORDS - 1) / RECORDS;
    style = $urandom_range(3);
    @(negedge clk);
    active = 1'b1;
    idle(2);
    for (int r = 0; r < rows; r++) begin
      step(1'b1, level_row(r, count, style), level_top_flags(r), r == rows - 1 && count % RECORDS != 0);
      idle(1);
      if (spacing == 1 || (spacing == 2 && $urandom_range(2) == 0)) begin
        idle($urandom_range(4, 1));
      end
    end
    idle(WRITE_DELAY + 2);
    @(negedge clk);
    active = 1'b0;
    idle(2);
  endtask

  // Send a level with a reset in the first or second cycle of one of its rows
  task automatic level_with_reset(input int count, input int reset_row, input int reset_cycle, input int length);
    int rows;
    rows = (count + RECORDS - 1) / RECORDS;
    @(negedge clk);
    active = 1'b1;
    idle(2);
    for (int r = 0; r < rows; r++) begin
      if (r == reset_row && reset_cycle == 0) begin
        reset_left = length;
      end
      step(1'b1, level_row(r, count, 0), level_top_flags(r));
      if (r == reset_row && reset_cycle == 1) begin
        reset_left = length;
      end
      idle(1);
    end
    idle(WRITE_DELAY + 2);
    @(negedge clk);
    active = 1'b0;
    idle(2);
  endtask

  function automatic void report(string label);
    $display("pra_lane_pair_tb: %s, %0d rows sent, %0d written, %0d dropped by resets, %0d errors", label, rows_sent,
             rows_written, rows_dropped, errors);
  endfunction

  initial begin
    int written_before;
    $display("pra_lane_pair_tb: %0d lanes, two records each, row written %0d cycles after row_valid", LANES,
             WRITE_DELAY);
    reset_left = RESET_CYCLES + 4;
    idle(RESET_CYCLES + 8);

    // Full rows every second cycle, then with gaps
    $display("pra_lane_pair_tb: back-to-back rows");
    set_level(5000, 90000, 0, 0, 1'b0);
    level_top = -1;
    send_level(256, 0);
    $display("pra_lane_pair_tb: rows with gaps");
    send_level(256, 1);
    report("full levels");

    // Top order on an even and on an odd record, in the first and last row
    $display("pra_lane_pair_tb: top order");
    foreach (TOP_POSITIONS[i]) begin
      set_level(70000, 900000, 700, 20, 1'b0);
      level_top = TOP_POSITIONS[i];
      send_level(256, i % 3);
    end
    level_top = -1;
    report("top order");

    // Last row with fewer than eight records, and single-row levels
    $display("pra_lane_pair_tb: short last rows");
    for (int count = 1; count <= 17; count++) begin
      set_level(3000, 40000, (count % 4 == 1) ? 9 : 0, 0, 1'b0);
      level_top = (count % 4 == 1) ? count - 1 : -1;
      send_level(count, count % 3);
    end
    set_level(12, 11, 0, 0, 1'b1);
    level_top = -1;
    send_level(203, 0);
    report("short rows");

    // Reset in the first and in the second cycle of a row
    $display("pra_lane_pair_tb: reset in each cycle of a row");
    for (int reset_cycle = 0; reset_cycle < 2; reset_cycle++) begin
      for (int length = RESET_CYCLES; length <= RESET_CYCLES + 3; length += 3) begin
        set_level(777, 12345, 55, 0, 1'b0);
        level_top = 8 * 5 + 3 - reset_cycle;
        written_before = rows_after_reset;
        level_with_reset(200, 5, reset_cycle, length);
        if (rows_after_reset == written_before) begin
          fail($sformatf("no row written after a reset of %0d cycles in cycle %0d of a row", length, reset_cycle + 1));
        end
      end
    end
    report("resets");

    // Random levels with random resets
    $display("pra_lane_pair_tb: random levels");
    reset_chance = 600;
    for (int level = 0; level < 1000; level++) begin
      int count;
      case ($urandom_range(3))
        0: count = $urandom_range(8, 1);
        1: count = $urandom_range(64, 9);
        2: count = $urandom_range(255, 65);
        default: count = 256;
      endcase
      level_top = ($urandom_range(2) == 0) ? -1 : $urandom_range(count - 1);
      random_level(level_top >= 0);
      send_level(count, $urandom_range(2));
      if (level % 200 == 199) begin
        report($sformatf("%0d random levels", level + 1));
      end
    end
    reset_chance = 0;
    reset_left = 0;
    idle(WRITE_DELAY + 4);

    // Check every case was met
    $display("pra_lane_pair_tb: %0d back-to-back rows, %0d after gaps, %0d short last rows, %0d top orders even, %0d odd",
             rows_back_to_back, rows_after_gap, partial_rows, top_even, top_odd);
    $display("pra_lane_pair_tb: %0d resets in a first cycle, %0d in a second cycle, %0d rows written after a reset, %s",
             resets_first_cycle, resets_second_cycle, rows_after_reset,
             $sformatf("%0d lane cycles checked", lane_cycles_checked));
    $display("pra_lane_pair_tb: hold clocks ran %0d cycles for rows and %0d for first fills, reset cycles apart",
             hold_gate_cycles, even_gate_cycles);
    $display("pra_lane_pair_tb: open %0d even and %0d odd, closed %0d even and %0d odd, %s",
             open_even, open_odd, closed_even, closed_odd,
             $sformatf("pairs with only the even open %0d, only the odd open %0d", pairs_even_open_only,
                       pairs_odd_open_only));
    if (pending.size() != 0) begin
      fail($sformatf("%0d rows never written", pending.size()));
    end
    if (rows_back_to_back == 0 || rows_after_gap == 0 || partial_rows == 0 || top_even == 0 || top_odd == 0 ||
        resets_first_cycle == 0 || resets_second_cycle == 0 || rows_dropped == 0 || rows_after_reset == 0 ||
        open_even == 0 || open_odd == 0 || closed_even == 0 || closed_odd == 0 || pairs_even_open_only == 0 ||
        pairs_odd_open_only == 0) begin
      fail("the run met too few cases to count");
    end
    report("end");
    if (errors == 0) begin
      $display("PASS pra_lane_pair_tb");
    end else begin
      $display("FAIL pra_lane_pair_tb (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200ms;
    $display("FAIL pra_lane_pair_tb (watchdog)");
    $finish;
  end

endmodule
