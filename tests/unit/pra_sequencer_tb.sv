// Pass sequencer testbench
module pra_sequencer_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Run both lane counts side by side
  pra_sequencer_bench #(.LANES (8)) u_eight ();
  pra_sequencer_bench #(.LANES (4)) u_four ();

  initial begin
    wait (u_eight.finished && u_four.finished);
    if (u_eight.errors + u_four.errors == 0) begin
      $display("PASS pra_sequencer_tb");
    end else begin
      $display("FAIL pra_sequencer_tb (%0d errors)", u_eight.errors + u_four.errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200ms;
    $display("FAIL pra_sequencer_tb (watchdog)");
    $finish;
  end

endmodule

// Sequencer at one lane count with the real lanes, reciprocal and residue units
module pra_sequencer_bench
  import pra_pkg::*;
#(
  parameter int LANES = 8
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int ROW_W = RECORDS * QTY_W;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_AHEAD = 4;
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd3;

  // Steps of a 256-order level with one leftover pass, in cycles from its capture
  localparam int STEPS_FOUR [10] = '{1, 63, 75, 80, 83, 84, 115, 123, 126, 127};
  localparam int STEPS_EIGHT [10] = '{1, 32, 43, 48, 51, 52, 83, 91, 94, 95};
  localparam string STEP_NAMES [10] = '{"first allocation read", "last allocation read", "last allocation write",
                                        "residue start", "residue ready", "first leftover read",
                                        "last leftover read", "last leftover write", "final measure",
                                        "next capture"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #388 clk = ~clk;

  // descriptors
  logic [2:0]                 desc_slot;
  logic [AGG_W-1:0]           desc_aggressor;
  logic [COUNT_W-1:0]         desc_count;
  logic [QTY_W-1:0]           desc_min_lot;
  logic [QTY_W-1:0]           desc_quantum;
  logic [FRAC_W-1:0]          desc_fraction;
  logic [AGG_W-1:0]           desc_total;
  logic                       desc_top_found;
  logic [7:0]                 desc_top_position;
  logic [QTY_W-1:0]           desc_top_quantity;
  logic [3:0]                 levels_received = '0;
  logic [3:0]                 levels_released = '0;
  logic [3:0]                 levels_done;

  // results
  logic [2*AGG_W-1:0]         result_filled;
  logic [2*AGG_W-1:0]         result_total;
  logic [2*16-1:0]            result_passes;
  logic [2*QTY_W-1:0]         result_grant;
  logic [2*8-1:0]             result_position;
  logic [1:0]                 result_present;
  logic [2*AGG_W-1:0]         result_residue;

  // level banks
  logic                       lb_read;
  logic [7:0]                 lb_read_address;
  logic [RECORDS*32-1:0]      lb_read_data;

  // reciprocal unit
  logic                       recip_start;
  logic [AGG_W-1:0]           recip_aggressor;
  logic [AGG_W-1:0]           recip_total;
  logic                       recip_top_present;
  logic [QTY_W-1:0]           recip_top_quantity;
  logic [FRAC_W-1:0]          recip_fraction;
  logic                       recip_busy;
  logic                       recip_done;
  logic                       recip_fill_all;
  logic [QTY_W-1:0]           recip_top_grant;
  logic [AGG_W-1:0]           recip_rem_aggressor;
  logic [AGG_W-1:0]           recip_rem_total;
  logic [RATIO_W-1:0]         recip_ratio;

  // lanes
  logic                       lane_active;
  logic                       lane_valid;
  logic [RECORDS-1:0]         lane_top;
  logic [QTY_W-1:0]           lane_top_grant;
  logic [AGG_W-1:0]           lane_rem_aggressor;
  logic [AGG_W-1:0]           lane_rem_total;
  logic [RATIO_W-1:0]         lane_ratio;
  logic [QTY_W-1:0]           lane_min_lot;
  logic                       lane_fill_all;
  logic [LANES-1:0]           lane_out_valid;
  logic [LANES*QTY_W-1:0]     lane_fill;
  logic [LANES*SLOT_W-1:0]    lane_slot;
  logic [LANES-1:0]           lane_open;
  logic [LANES-1:0]           row_fill_valid;
  logic [ROW_W-1:0]           row_fill;
  logic [RECORDS*SLOT_W-1:0]  row_slot;
  logic [RECORDS-1:0]         row_open;

  // residue unit
  logic                       residue_start;
  logic [AGG_W-1:0]           residue_value;
  logic [AGG_W-1:0]           residue_rounds;
  logic [QTY_W-1:0]           residue_quantum;
  logic                       residue_ready;
  logic                       residue_row_valid;
  logic [ROW_W-1:0]           residue_row_quantity;
  logic [ROW_W-1:0]           residue_row_fill;
  logic [63:0]                residue_row_payload;
  logic                       residue_out_valid;
  logic [ROW_W-1:0]           residue_out_fill;
  logic [63:0]                residue_out_payload;
  logic [AGG_W-1:0]           residue_left;
  logic [COUNT_W-1:0]         residue_open;

  // allocation and fill-output banks
  logic [1:0]                 ab_enable;
  logic [1:0]                 ab_write;
  logic [2*8-1:0]             ab_address;
  logic [ROW_W-1:0]           ab_write_data;
  logic [2*ROW_W-1:0]         ab_read_data;
  logic [1:0]                 fb_write;
  logic [5:0]                 fb_address;
  logic [RECORDS*32-1:0]      fb_write_data;

  pra_sequencer #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .desc_slot            (desc_slot),
    .desc_aggressor       (desc_aggressor),
    .desc_count           (desc_count),
    .desc_min_lot         (desc_min_lot),
    .desc_quantum         (desc_quantum),
    .desc_fraction        (desc_fraction),
    .desc_total           (desc_total),
    .desc_top_found       (desc_top_found),
    .desc_top_position    (desc_top_position),
    .desc_top_quantity    (desc_top_quantity),
    .levels_received      (levels_received),
    .levels_released      (levels_released),
    .levels_done          (levels_done),
    .result_filled        (result_filled),
    .result_total         (result_total),
    .result_passes        (result_passes),
    .result_grant         (result_grant),
    .result_position      (result_position),
    .result_present       (result_present),
    .result_residue       (result_residue),
    .lb_read              (lb_read),
    .lb_read_address      (lb_read_address),
    .lb_read_data         (lb_read_data),
    .recip_start          (recip_start),
    .recip_aggressor      (recip_aggressor),
    .recip_total          (recip_total),
    .recip_top_present    (recip_top_present),
    .recip_top_quantity   (recip_top_quantity),
    .recip_fraction       (recip_fraction),
    .recip_done           (recip_done),
    .recip_fill_all       (recip_fill_all),
    .recip_top_grant      (recip_top_grant),
    .recip_rem_aggressor  (recip_rem_aggressor),
    .recip_rem_total      (recip_rem_total),
    .recip_ratio          (recip_ratio),
    .lane_active          (lane_active),
    .lane_valid           (lane_valid),
    .lane_top             (lane_top),
    .lane_top_grant       (lane_top_grant),
    .lane_rem_aggressor   (lane_rem_aggressor),
    .lane_rem_total       (lane_rem_total),
    .lane_ratio           (lane_ratio),
    .lane_min_lot         (lane_min_lot),
    .lane_fill_all        (lane_fill_all),
    .lane_out_valid       (row_fill_valid),
    .lane_fill            (row_fill),
    .lane_slot            (row_slot),
    .lane_open            (row_open),
    .residue_start        (residue_start),
    .residue_value        (residue_value),
    .residue_rounds       (residue_rounds),
    .residue_quantum      (residue_quantum),
    .residue_ready        (residue_ready),
    .residue_row_valid    (residue_row_valid),
    .residue_row_quantity (residue_row_quantity),
    .residue_row_fill     (residue_row_fill),
    .residue_row_payload  (residue_row_payload),
    .residue_out_valid    (residue_out_valid),
    .residue_out_fill     (residue_out_fill),
    .residue_out_payload  (residue_out_payload),
    .residue_left         (residue_left),
    .residue_open         (residue_open),
    .ab_enable            (ab_enable),
    .ab_write             (ab_write),
    .ab_address           (ab_address),
    .ab_write_data        (ab_write_data),
    .ab_read_data         (ab_read_data),
    .fb_write             (fb_write),
    .fb_address           (fb_address),
    .fb_write_data        (fb_write_data)
  );

  pra_recip u_recip (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (recip_start),
    .aggressor     (recip_aggressor),
    .total         (recip_total),
    .top_present   (recip_top_present),
    .top_quantity  (recip_top_quantity),
    .fraction      (recip_fraction),
    .busy          (recip_busy),
    .done          (recip_done),
    .fill_all      (recip_fill_all),
    .top_grant     (recip_top_grant),
    .rem_aggressor (recip_rem_aggressor),
    .rem_total     (recip_rem_total),
    .ratio         (recip_ratio)
  );

  pra_residue u_residue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (residue_start),
    .residue_in   (residue_value),
    .rounds       (residue_rounds),
    .quantum      (residue_quantum),
    .ready        (residue_ready),
    .row_valid    (residue_row_valid),
    .row_quantity (residue_row_quantity),
    .row_fill     (residue_row_fill),
    .row_payload  (residue_row_payload),
    .out_valid    (residue_out_valid),
    .out_fill     (residue_out_fill),
    .out_payload  (residue_out_payload),
    .residue      (residue_left),
    .open_count   (residue_open)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_alloc_bank
    pra_ab_bank u_alloc_bank (
      .clk   (clk),
      .ce    (ab_enable[bank]),
      .we    (ab_write[bank]),
      .addr  (ab_address[bank*8 +: 8]),
      .wdata (ab_write_data),
      .rdata (ab_read_data[bank*ROW_W +: ROW_W])
    );
  end

  // Connect the lanes as the block does, through the pair at four lanes
  logic                    pair_valid;
  logic [LANES*32-1:0]     pair_record;
  logic [LANES-1:0]        pair_top;

  if (LANES == RECORDS) begin : g_direct
    assign row_fill_valid = lane_out_valid;
    assign row_fill = lane_fill;
    assign row_slot = lane_slot;
    assign row_open = lane_open;
    assign pair_valid = lane_valid;
    assign pair_record = lb_read_data;
    assign pair_top = lane_top;
  end else begin : g_pair
    pra_lane_pair #(
      .LANES (LANES)
    ) u_lane_pair (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .row_valid      (lane_valid),
      .row_data       (lb_read_data),
      .row_top        (lane_top),
      .lane_valid     (pair_valid),
      .lane_record    (pair_record),
      .lane_top       (pair_top),
      .lane_out_valid (lane_out_valid),
      .lane_fill      (lane_fill),
      .lane_slot      (lane_slot),
      .lane_open      (lane_open),
      .fill_valid     (row_fill_valid),
      .fill_row       (row_fill),
      .slot_row       (row_slot),
      .open_row       (row_open)
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pra_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .active        (lane_active),
      .in_valid      (pair_valid),
      .quantity      (pair_record[lane*32 +: QTY_W]),
      .top           (pair_top[lane]),
      .top_grant     (lane_top_grant),
      .rem_aggressor (lane_rem_aggressor),
      .rem_total     (lane_rem_total),
      .ratio         (lane_ratio),
      .min_lot       (lane_min_lot),
      .fill_all      (lane_fill_all),
      .slot_in       (pair_record[lane*32 + QTY_W +: SLOT_W]),
      .out_valid     (lane_out_valid[lane]),
      .fill          (lane_fill[lane*QTY_W +: QTY_W]),
      .slot_out      (lane_slot[lane*SLOT_W +: SLOT_W]),
      .open          (lane_open[lane])
    );
  end

  // Levels and their descriptors
  typedef struct {
    int          count;
    longint      aggressor;
    longint      total;
    int          min_lot;
    int          quantum;
    int          fraction;
    int          quantity [256];
    int          slot [256];
    bit          top_found;
    int          top_position;
    bit          timed;
  } level_t;

  level_t slots [8];
  logic [RECORDS*32-1:0] level_rows [256];

  assign desc_aggressor = AGG_W'(slots[desc_slot].aggressor);
  assign desc_count = COUNT_W'(slots[desc_slot].count);
  assign desc_min_lot = QTY_W'(slots[desc_slot].min_lot);
  assign desc_quantum = QTY_W'(slots[desc_slot].quantum);
  assign desc_fraction = FRAC_W'(slots[desc_slot].fraction);
  assign desc_total = AGG_W'(slots[desc_slot].total);
  assign desc_top_found = slots[desc_slot].top_found;
  assign desc_top_position = 8'(slots[desc_slot].top_position);
  assign desc_top_quantity = QTY_W'(slots[desc_slot].quantity[slots[desc_slot].top_position]);

  // Read the level banks two cycles after the issue, as the wrappers do
  logic lb_read_held = 1'b0;
  logic [7:0] lb_address_held;

  always @(posedge clk) begin
    lb_read_held <= lb_read;
    lb_address_held <= lb_read_address;
    lb_read_data <= lb_read_held ? level_rows[lb_address_held] : 'x;
  end

  // Fill-output banks as egress reads them
  logic [RECORDS*32-1:0] fill_rows [2][32];

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fb_write[bank]) begin
        fill_rows[bank][fb_address[4:0]] <= fb_write_data;
      end
    end
  end

  int     errors = 0;
  bit     finished = 1'b0;
  longint cycle = 0;
  string  name = $sformatf("pra_sequencer_tb, %0d lanes", LANES);

  task automatic fail(input string message);
    $display("ERROR %0d lanes, cycle %0d: %s", LANES, cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Deliver levels as ingress would, at most four ahead of egress
  level_t pending [$];
  level_t sent [$];
  int     received = 0;
  int     released = 0;
  int     finished_levels = 0;
  int     release_wait = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      pending.delete();
      sent.delete();
      received = 0;
      released = 0;
      release_wait = 0;
      finished_levels = 0;
    end else begin
      if (pending.size() != 0 && received - released < MAX_AHEAD && $urandom() % 4 != 0) begin
        level_t level;
        level = pending.pop_front();
        slots[received % 8] = level;
        for (int row = 0; row < 32; row++) begin
          for (int k = 0; k < RECORDS; k++) begin
            int order;
            order = row * RECORDS + k;
            level_rows[(received % 8) * 32 + row][k*32 +: 32] =
              order < level.count ? {SLOT_W'(level.slot[order]), QTY_W'(level.quantity[order])} : '0;
          end
        end
        sent.push_back(level);
        received++;
      end

      // Read a finished level out of its fill bank some cycles later
      if (finished_levels > released) begin
        release_wait++;
        if (release_wait > 20 + $urandom() % 8) begin
          check_fills(sent[released], released % 2);
          released++;
          release_wait = 0;
        end
      end
    end
    levels_received = 4'(received);
    levels_released = 4'(released);
  end

  task automatic check_fills(input level_t level, input int bank);
    longint sum;
    longint expected;
    int rows;
    sum = 0;
    rows = (level.count + RECORDS - 1) / RECORDS;
    expected = level.aggressor < level.total ? level.aggressor : level.total;
    for (int order = 0; order < rows * RECORDS; order++) begin
      logic [31:0] record;
      int quantity;
      record = fill_rows[bank][order / RECORDS][(order % RECORDS)*32 +: 32];
      quantity = order < level.count ? level.quantity[order] : 0;
      if ($isunknown(record) || record[QTY_W-1:0] > quantity
          || record[31:QTY_W] != (order < level.count ? SLOT_W'(level.slot[order]) : '0)) begin
        fail($sformatf("fill record %0d of bank %0d is %h for quantity %0d, slot %h", order, bank, record, quantity,
                       level.slot[order]));
        return;
      end
      sum += record[QTY_W-1:0];
    end
    if (sum != expected) begin
      fail($sformatf("fills of bank %0d sum to %0d, expected %0d", bank, sum, expected));
    end
  endtask

  // Port trackers of the level in its passes
  bit     in_level = 1'b0;
  bit     idle_since_reset = 1'b0;
  int     level_index = 0;
  int     pass = 0;
  int     rows = 0;
  int     reads = 0;
  int     writes = 0;
  int     drain_reads = -1;
  longint capture = 0;
  longint last_read = 0;
  longint last_write = 0;
  longint steps [10];
  longint timed_capture = -1;
  bit     next_waiting = 1'b0;
  logic   last_lane_active = 1'b0;
  logic   last_residue_start = 1'b0;
  logic [3:0] last_levels_done = '0;
  logic [3:0] read_history = '0;
  logic [3:0] alloc_history = '0;
  level_t current;

  // Counts of the cases met
  int levels_run = 0;
  int leftover_passes = 0;
  int divided_passes = 0;
  int resets_in_alloc = 0;
  int resets_in_drain = 0;
  int resets_in_leftover = 0;
  int steps_checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_since_reset <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n || idle_since_reset) begin
      in_level = 1'b0;
      level_index = 0;
      last_levels_done = '0;
      timed_capture = -1;
    end

    if (rst_n && lane_active && !last_lane_active) begin
      idle_since_reset = 1'b0;

      // Start the level at its capture, the cycle before the lanes open
      if (in_level) begin
        fail("capture before the level before it finished");
      end
      if (level_index - released > 1) begin
        fail($sformatf("level %0d captured with %0d levels released", level_index, released));
      end
      if (timed_capture >= 0) begin
        steps[9] = cycle - 1 - timed_capture;
        check_steps(9, 9);
        timed_capture = -1;
      end
      current = sent[level_index];
      in_level = 1'b1;
      capture = cycle - 1;
      pass = 0;
      reads = 0;
      writes = 0;
      drain_reads = -1;
      rows = (current.count + RECORDS - 1) / RECORDS;
      next_waiting = received > level_index + 1;
    end

    // Check a reset sequencer shows the outputs of a fresh one until its next level
    if (idle_since_reset) begin
      if (lb_read !== 1'b0 || lane_active !== 1'b0 || lane_valid !== 1'b0 || residue_start !== 1'b0
          || residue_row_valid !== 1'b0 || ab_enable !== '0 || ab_write !== '0 || fb_write !== '0
          || levels_done !== '0 || desc_slot !== '0 || recip_start !== 1'b0 && received == 0) begin
        fail($sformatf("not idle after reset: read %b, lanes %b %b, residue %b %b, banks %b %b %b, done %0d, recip %b",
                       lb_read, lane_active, lane_valid, residue_start, residue_row_valid, ab_enable, ab_write,
                       fb_write, levels_done, recip_start));
      end

      // Check the pass registers are idle as well
      // The allocation flag reaches no port while the sequencer waits, so only its
      // value shows a reset that missed it.
      if (3'(dut.pass_state) !== STATE_IDLE || dut.allocating !== 1'b0) begin
        fail($sformatf("pass state %0d, allocation flag %b after reset, expected idle and clear",
                       dut.pass_state, dut.allocating));
      end
    end

    if (rst_n && !idle_since_reset) begin
      check_cycle();
    end

    read_history = {read_history[2:0], lb_read && rst_n};
    alloc_history = {alloc_history[2:0], lb_read && rst_n && pass == 0};
    last_lane_active = lane_active;
    last_residue_start = residue_start;
  end

  task automatic check_cycle();
    logic [2:0] state;
    state = 3'(dut.pass_state);

    // Check nothing runs between levels
    if (!in_level) begin
      if (lb_read || lane_active || lane_valid || residue_start || residue_row_valid || ab_enable != '0
          || fb_write != '0) begin
        fail("pass activity between levels");
      end
      return;
    end

    // Check each read of the pass, in row order at the pass's cadence
    if (lb_read) begin
      int spacing;
      spacing = (pass == 0 && LANES != RECORDS) ? 2 : 1;
      if (reads >= rows) begin
        fail($sformatf("read %0d of a %0d-row pass %0d", reads + 1, rows, pass));
      end else if (lb_read_address !== {3'(level_index % 8), 5'(reads)}) begin
        fail($sformatf("read address %h, expected slot %0d row %0d", lb_read_address, level_index % 8, reads));
      end else if (reads > 0 && cycle - last_read != spacing) begin
        fail($sformatf("pass %0d reads %0d cycles apart, expected %0d", pass, cycle - last_read, spacing));
      end
      if (reads == 0 && pass == 0 && cycle - capture != 1) begin
        fail($sformatf("first allocation read %0d cycles after the capture", cycle - capture));
      end
      if (current.timed && reads == 0) begin
        steps[pass == 0 ? 0 : 5] = cycle - capture;
      end
      if (current.timed) begin
        steps[pass == 0 ? 1 : 6] = cycle - capture;
      end
      reads++;
      last_read = cycle;
    end

    // Check the pass reaches its drain after its last read and reads no more there
    // No port shows the drain, so this reads the pass state register.
    if (state == STATE_DRAIN) begin
      if (drain_reads < 0) begin
        drain_reads = reads;
        if (reads != rows || lb_read) begin
          fail($sformatf("pass %0d in its drain after %0d of %0d rows, read %b", pass, reads - lb_read, rows,
                         lb_read));
        end
      end else if (lb_read) begin
        fail($sformatf("pass %0d reads a row in its drain", pass));
      end
    end

    // Check the lanes take the rows of the allocation pass only
    if (lane_valid !== alloc_history[1]) begin
      fail($sformatf("lane_valid %b, expected %b two cycles after the read", lane_valid, alloc_history[1]));
    end
    if (residue_row_valid !== (read_history[2] && !alloc_history[2])) begin
      fail($sformatf("residue_row_valid %b in pass %0d", residue_row_valid, pass));
    end
    if (pass == 0 && writes < rows && lane_active !== 1'b1) begin
      fail($sformatf("lanes closed in the allocation pass after %0d of %0d writes", writes, rows));
    end
    if (lane_active && (pass > 0 || writes == rows && cycle - last_write > 3)) begin
      fail($sformatf("lanes open in pass %0d, %0d cycles after its last write", pass, cycle - last_write));
    end

    // Check each pass reads and writes the banks of the plan
    for (int bank = 0; bank < 2; bank++) begin
      bit reading;
      bit writing;
      writing = pass % 2 == bank;
      reading = pass > 0 && (pass + 1) % 2 == bank;
      if (ab_write[bank] && !writing) begin
        fail($sformatf("pass %0d writes allocation bank %0d", pass, bank));
      end
      if (ab_enable[bank] && !ab_write[bank]) begin
        if (!reading || !read_history[0]) begin
          fail($sformatf("pass %0d reads allocation bank %0d%s", pass, bank, reading ? " without a row" : ""));
        end else if (ab_address[bank*8 +: 8] !== {3'(level_index % 8), 5'(reads - 1 - lb_read)}) begin
          fail($sformatf("allocation bank %0d read at %h", bank, ab_address[bank*8 +: 8]));
        end
      end
      if (fb_write[bank] && bank != level_index % 2) begin
        fail($sformatf("level %0d writes fill bank %0d", level_index, bank));
      end
    end
    if (ab_write != '0 || fb_write != '0) begin
      if (ab_write !== 2'(1 << (pass % 2)) || fb_write !== 2'(1 << (level_index % 2))) begin
        fail($sformatf("pass %0d writes allocation banks %b and fill banks %b", pass, ab_write, fb_write));
      end else if (ab_address[(pass % 2)*8 +: 8] !== {3'(level_index % 8), 5'(writes)}
                   || fb_address !== 6'(writes)) begin
        fail($sformatf("write %0d of pass %0d at %h and %h", writes, pass, ab_address, fb_address));
      end
      if (writes >= reads) begin
        fail($sformatf("write %0d of pass %0d before its read", writes + 1, pass));
      end
      if (current.timed) begin
        steps[pass == 0 ? 2 : 7] = cycle - capture;
      end
      writes++;
      last_write = cycle;
    end

    // Start the next pass after the last write of this one
    if (residue_start) begin
      if (reads != rows || writes != rows) begin
        fail($sformatf("residue start after %0d reads and %0d writes of %0d rows", reads, writes, rows));
      end
      if (last_residue_start) begin
        fail("residue start longer than a cycle");
      end
      if (residue_rounds != AGG_W'(1)) begin
        divided_passes++;
      end
      if (current.timed) begin
        steps[3] = cycle - capture;
        steps[4] = -1;
      end
      pass++;
      leftover_passes++;
      reads = 0;
      writes = 0;
      drain_reads = -1;
    end
    if (current.timed && pass == 1 && reads == 0 && residue_ready && !residue_start && steps[4] < 0) begin
      steps[4] = cycle - capture;
    end

    // Close the level when its count moves, and check its results
    if (levels_done != last_levels_done) begin
      int parity;
      longint filled;
      parity = level_index % 2;
      filled = current.aggressor < current.total ? current.aggressor : current.total;
      if (levels_done != 4'(last_levels_done + 1)) begin
        fail($sformatf("levels_done moved from %0d to %0d", last_levels_done, levels_done));
      end
      if (reads != rows || writes != rows) begin
        fail($sformatf("level finished after %0d reads and %0d writes of %0d rows", reads, writes, rows));
      end
      if (result_filled[parity*AGG_W +: AGG_W] !== AGG_W'(filled)
          || result_total[parity*AGG_W +: AGG_W] !== AGG_W'(current.total)
          || result_passes[parity*16 +: 16] !== 16'(pass)) begin
        fail($sformatf("level %0d results filled %0d total %0d passes %0d, expected %0d, %0d, %0d", level_index,
                       result_filled[parity*AGG_W +: AGG_W], result_total[parity*AGG_W +: AGG_W],
                       result_passes[parity*16 +: 16], filled, current.total, pass));
      end
      if (current.timed) begin
        steps[8] = cycle - 1 - capture;
        if (pass != 1) begin
          fail($sformatf("timed level ran %0d leftover passes, expected one", pass));
        end else begin
          check_steps(0, 8);
        end
        if (next_waiting) begin
          timed_capture = capture;
        end
      end
      last_levels_done = levels_done;
      finished_levels = level_index + 1;
      level_index++;
      levels_run++;
      in_level = 1'b0;
    end
  endtask

  // Compare the steps of a timed level with the plan's table
  task automatic check_steps(input int first, input int last);
    for (int step = first; step <= last; step++) begin
      int expected;
      expected = LANES == RECORDS ? STEPS_EIGHT[step] : STEPS_FOUR[step];
      if (steps[step] != expected) begin
        fail($sformatf("%s at cycle %0d from the capture, expected %0d", STEP_NAMES[step], steps[step], expected));
      end
    end
    steps_checked++;
  endtask

  // Make the levels
  function automatic level_t make_level(input string kind);
    level_t level;
    level.count = 1 + $urandom() % 64;
    level.min_lot = 1 + $urandom() % 40;
    level.quantum = 1 + $urandom() % 300;
    level.fraction = $urandom() % 4 == 0 ? 0 : $urandom() % 129;
    level.timed = 1'b0;
    for (int order = 0; order < 256; order++) begin
      level.quantity[order] = 1 + $urandom() % 2000;
      level.slot[order] = $urandom() % 65536;
    end
    case (kind)
      "timed": begin
        level.count = 256;
        level.min_lot = 1;
        level.quantum = 65535;
        level.fraction = 0;
        level.timed = 1'b1;
        for (int order = 0; order < 256; order++) begin
          level.quantity[order] = 100 + (order * 37) % 401;
        end
      end
      "rounds": begin
        level.count = 20;
        level.min_lot = 65535;
        level.quantum = 1;
      end
      "single": begin
        level.count = 1;
      end
      default: begin
      end
    endcase
    level.total = 0;
    for (int order = 0; order < level.count; order++) begin
      level.total += level.quantity[order];
    end
    case (kind)
      "timed": level.aggressor = level.total / 3;
      "rounds": level.aggressor = level.total - 1;
      "fill": level.aggressor = level.total + $urandom() % 100;
      default: level.aggressor = $urandom() % 8 == 0 ? 0 : $urandom() % (level.total + 50);
    endcase
    level.top_found = 1'b0;
    level.top_position = 0;
    for (int order = level.count - 1; order >= 0; order--) begin
      if (level.quantity[order] >= level.min_lot) begin
        level.top_found = 1'b1;
        level.top_position = order;
      end
    end
    return level;
  endfunction

  // Queue levels and wait until they finish or a condition stops the wait
  task automatic run(input string kinds [$]);
    int goal;
    goal = received + pending.size() + kinds.size();
    foreach (kinds[k]) begin
      pending.push_back(make_level(kinds[k]));
    end
    while (finished_levels < goal || released < goal) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset in a chosen step of a level, then run levels after it
  task automatic reset_in(input string kind, input string step, input int offset);
    pending.push_back(make_level(kind));
    case (step)
      "allocation": begin
        wait (in_level && pass == 0 && reads >= offset);
        resets_in_alloc++;
      end
      "drain": begin
        wait (in_level && pass == 0 && reads == rows && writes >= offset);
        resets_in_drain++;
      end
      default: begin
        wait (in_level && pass > 0 && reads >= offset);
        resets_in_leftover++;
      end
    endcase
    if (3'(dut.pass_state) == STATE_IDLE) begin
      fail($sformatf("reset in the %s step found the sequencer idle", step));
    end
    reset_for(RESET_CYCLES);
    repeat (5 + $urandom() % 20) @(negedge clk);
    run('{"timed", "random", "random"});
  endtask

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      slots[slot] = make_level("single");
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    $display("%s: timed levels", name);
    run('{"timed", "timed", "timed"});

    $display("%s: directed levels", name);
    run('{"fill", "rounds", "single", "rounds", "fill", "single"});

    $display("%s: random levels", name);
    run('{"random", "random", "random", "random", "random", "random", "random", "random", "random", "random"});

    $display("%s: resets in the allocation pass, its drain and a leftover pass", name);
    for (int offset = 1; offset < 7; offset++) begin
      reset_in("timed", "allocation", offset * 5 - 4);
    end
    reset_in("timed", "allocation", 1);
    reset_in("timed", "drain", 0);
    reset_in("timed", "drain", 5);
    reset_in("timed", "leftover", 3);
    reset_in("rounds", "leftover", 1);

    $display("%s: %0d levels, %0d leftover passes, %0d divided, %0d checks of the plan's steps", name, levels_run,
             leftover_passes, divided_passes, steps_checked);
    $display("%s: resets in %0d allocation passes, %0d drains, %0d leftover passes", name, resets_in_alloc,
             resets_in_drain, resets_in_leftover);
    if (levels_run < 30 || divided_passes == 0 || steps_checked < 8 || resets_in_alloc == 0 || resets_in_drain == 0
        || resets_in_leftover == 0) begin
      fail("the run met too few cases to count");
    end
    finished = 1'b1;
  end

endmodule
