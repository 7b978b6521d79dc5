// Pass sequencer
module pra_sequencer
  import pra_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // level descriptors
  output logic [2:0]                 desc_slot,
  input  logic [AGG_W-1:0]           desc_aggressor,
  input  logic [COUNT_W-1:0]         desc_count,
  input  logic [QTY_W-1:0]           desc_min_lot,
  input  logic [QTY_W-1:0]           desc_quantum,
  input  logic [FRAC_W-1:0]          desc_fraction,
  input  logic [AGG_W-1:0]           desc_total,
  input  logic                       desc_top_found,
  input  logic [7:0]                 desc_top_position,
  input  logic [QTY_W-1:0]           desc_top_quantity,
  input  logic [3:0]                 levels_received,
  input  logic [3:0]                 levels_released,
  output logic [3:0]                 levels_done,

  // level results, one entry per level parity
  output logic [2*AGG_W-1:0]         result_filled,
  output logic [2*AGG_W-1:0]         result_total,
  output logic [2*16-1:0]            result_passes,
  output logic [2*QTY_W-1:0]         result_grant,
  output logic [2*8-1:0]             result_position,
  output logic [1:0]                 result_present,
  output logic [2*AGG_W-1:0]         result_residue,

  // level-bank reads
  output logic                       lb_read,
  output logic [7:0]                 lb_read_address,
  input  logic [RECORDS*32-1:0]      lb_read_data,

  // reciprocal unit
  output logic                       recip_start,
  output logic [AGG_W-1:0]           recip_aggressor,
  output logic [AGG_W-1:0]           recip_total,
  output logic                       recip_top_present,
  output logic [QTY_W-1:0]           recip_top_quantity,
  output logic [FRAC_W-1:0]          recip_fraction,
  input  logic                       recip_done,
  input  logic                       recip_fill_all,
  input  logic [QTY_W-1:0]           recip_top_grant,
  input  logic [AGG_W-1:0]           recip_rem_aggressor,
  input  logic [AGG_W-1:0]           recip_rem_total,
  input  logic [RATIO_W-1:0]         recip_ratio,

  // lanes
  output logic                       lane_active,
  output logic                       lane_valid,
  output logic [RECORDS-1:0]         lane_top,
  output logic [QTY_W-1:0]           lane_top_grant,
  output logic [AGG_W-1:0]           lane_rem_aggressor,
  output logic [AGG_W-1:0]           lane_rem_total,
  output logic [RATIO_W-1:0]         lane_ratio,
  output logic [QTY_W-1:0]           lane_min_lot,
  output logic                       lane_fill_all,
  input  logic [LANES-1:0]           lane_out_valid,
  input  logic [RECORDS*QTY_W-1:0]   lane_fill,
  input  logic [RECORDS*SLOT_W-1:0]  lane_slot,
  input  logic [RECORDS-1:0]         lane_open,

  // residue unit
  output logic                       residue_start,
  output logic [AGG_W-1:0]           residue_value,
  output logic [AGG_W-1:0]           residue_rounds,
  output logic [QTY_W-1:0]           residue_quantum,
  input  logic                       residue_ready,
  output logic                       residue_row_valid,
  output logic [RECORDS*QTY_W-1:0]   residue_row_quantity,
  output logic [RECORDS*QTY_W-1:0]   residue_row_fill,
  output logic [63:0]                residue_row_payload,
  input  logic                       residue_out_valid,
  input  logic [RECORDS*QTY_W-1:0]   residue_out_fill,
  input  logic [63:0]                residue_out_payload,
  input  logic [AGG_W-1:0]           residue_left,
  input  logic [8:0]                 residue_open,

  // allocation banks
  output logic [1:0]                 ab_enable,
  output logic [1:0]                 ab_write,
  output logic [2*8-1:0]             ab_address,
  output logic [RECORDS*QTY_W-1:0]   ab_write_data,
  input  logic [2*RECORDS*QTY_W-1:0] ab_read_data,

  // fill-output banks
  output logic [1:0]                 fb_write,
  output logic [5:0]                 fb_address,
  output logic [RECORDS*32-1:0]      fb_write_data
);

  localparam int ROW_W = RECORDS * QTY_W;
  localparam int ROW_INDEX_W = $clog2(ROWS_PER_LEVEL);
  localparam int PAYLOAD_LANES = 64 / SLOT_W;
  localparam int DELAYED_LANES = RECORDS - PAYLOAD_LANES;
  localparam int SUM_W = QTY_W + $clog2(RECORDS + 1);

  typedef enum logic [1:0] {
    LAUNCH_EMPTY,
    LAUNCH_BUSY,
    LAUNCH_FULL
  } launch_state_t;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_ALLOC,
    PASS_LEFTOVER,
    PASS_DRAIN,
    PASS_MEASURE,
    PASS_ROUNDS,
    PASS_DIVIDE,
    PASS_READY
  } pass_state_t;

  // launch
  launch_state_t launch_state;
  logic [3:0] launch_level;
  logic [ROW_INDEX_W-1:0] launch_rows_last;
  logic [QTY_W-1:0] launch_min_lot;
  logic [QTY_W-1:0] launch_quantum;
  logic [7:0] launch_top_position;
  logic level_capture;

  // current level
  pass_state_t pass_state;
  logic [3:0] current_level;
  logic [2:0] current_slot;
  logic [ROW_INDEX_W-1:0] rows_last;
  logic [QTY_W-1:0] quantum;
  logic [AGG_W-1:0] total;
  logic [AGG_W-1:0] filled_target;
  logic top_present;
  logic [7:0] top_position;
  logic [15:0] passes;
  logic allocating;
  logic last_written;
  logic [3:0] levels_in_banks;

  // row issue
  logic issue;
  logic issue_read;
  logic [ROW_INDEX_W-1:0] issue_row;
  logic issue_last;
  logic fetch;
  logic [ROW_INDEX_W-1:0] fetch_row;
  logic ab_fetch;
  logic [7:0] ab_fetch_address;
  logic residue_fetch;
  logic row_ready;

  // residue rows
  logic [ROW_W-1:0] row_quantity;
  logic [ROW_W-1:0] row_fill;
  logic [RECORDS*SLOT_W-1:0] row_slot;
  logic [DELAYED_LANES*SLOT_W-1:0] slot_delay [RESIDUE_DEPTH];
  logic [RESIDUE_DEPTH-1:1] slot_delay_busy;
  logic row_clk;
  logic slot_delay_clk;

  // writes
  logic write_valid;
  logic [ROW_W-1:0] write_fill;
  logic [RECORDS*SLOT_W-1:0] write_slot;
  logic [ROW_INDEX_W-1:0] write_row;
  logic write_bank;

  // pass sums
  logic [SUM_W-1:0] write_sum;
  logic [3:0] write_open;
  logic sum_valid;
  logic sum_last;
  logic [SUM_W-1:0] row_sum;
  logic [3:0] row_open;
  logic [AGG_W-1:0] pass_sum;
  logic [8:0] pass_open;
  logic sums_done;

  // leftover set-up
  logic [AGG_W-1:0] residue;
  logic [8:0] open_orders;
  logic [16:0] round_size_low;
  logic [16:0] round_size_high;
  logic [24:0] round_size_next;
  logic [AGG_W-1:0] round_size;
  logic multi_round;
  logic level_finish;
  logic pass_begin;
  logic divide_start;
  logic divide_busy;
  logic divide_done;
  logic [AGG_W-1:0] divide_remainder;
  logic [AGG_W:0] divide_quotient;

  // Launch the reciprocal for the next received level
  // The launch registers hold the level until its allocation pass starts, so
  // the divider can run for level n+1 while level n is in its passes.
  assign desc_slot = launch_level[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_state <= LAUNCH_EMPTY;
      launch_level <= '0;
      recip_start <= 1'b0;
    end else begin
      recip_start <= 1'b0;
      case (launch_state)
        LAUNCH_EMPTY: begin
          if (levels_received != launch_level) begin
            recip_start <= 1'b1;
            launch_state <= LAUNCH_BUSY;
          end
        end
        LAUNCH_BUSY: begin
          if (recip_done) begin
            launch_state <= LAUNCH_FULL;
          end
        end
        LAUNCH_FULL: begin
          if (level_capture) begin
            launch_level <= launch_level + 4'd1;
            launch_state <= LAUNCH_EMPTY;
          end
        end
        default: begin
          launch_state <= LAUNCH_EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (launch_state == LAUNCH_EMPTY) begin
      recip_aggressor <= desc_aggressor;
      recip_total <= desc_total;
      recip_top_present <= desc_top_found;
      recip_top_quantity <= desc_top_quantity;
      recip_fraction <= desc_fraction;
      launch_rows_last <= ROW_INDEX_W'((desc_count - COUNT_W'(1)) >> 3);
      launch_min_lot <= desc_min_lot;
      launch_quantum <= desc_quantum;
      launch_top_position <= desc_top_position;
    end
  end

  // Start a level once its reciprocal is ready and its fill bank is free
  // Egress must have read level n-2 out of the fill bank that level n writes.
  assign levels_in_banks = current_level - levels_released;
  assign level_capture = pass_state == PASS_IDLE && launch_state == LAUNCH_FULL && levels_in_banks <= 4'd1;

  // Copy the level-wide operands
  always_ff @(posedge clk) begin
    if (level_capture) begin
      lane_top_grant <= recip_top_grant;
      lane_rem_aggressor <= recip_rem_aggressor;
      lane_rem_total <= recip_rem_total;
      lane_ratio <= recip_ratio;
      lane_min_lot <= launch_min_lot;
      lane_fill_all <= recip_fill_all;
      rows_last <= launch_rows_last;
      quantum <= launch_quantum;
      total <= recip_total;
      filled_target <= recip_fill_all ? recip_total : recip_aggressor;
      top_present <= recip_top_present && !recip_fill_all && recip_fraction != '0;
      top_position <= launch_top_position;
    end
  end

  // Step the passes of the current level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      current_level <= '0;
      levels_done <= '0;
      allocating <= 1'b0;
      lane_active <= 1'b0;
      residue_start <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      residue_start <= 1'b0;
      divide_start <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (level_capture) begin
            allocating <= 1'b1;
            lane_active <= 1'b1;
            pass_state <= PASS_ALLOC;
          end
        end
        PASS_ALLOC, PASS_LEFTOVER: begin
          if (issue_last) begin
            pass_state <= PASS_DRAIN;
          end
        end
        PASS_DRAIN: begin
          if (sums_done) begin
            allocating <= 1'b0;
            lane_active <= 1'b0;
            pass_state <= PASS_MEASURE;
          end
        end
        PASS_MEASURE: begin
          if (level_finish) begin
            current_level <= current_level + 4'd1;
            levels_done <= levels_done + 4'd1;
            pass_state <= PASS_IDLE;
          end else begin
            pass_state <= PASS_ROUNDS;
          end
        end
        PASS_ROUNDS: begin
          if (multi_round) begin
            divide_start <= 1'b1;
            pass_state <= PASS_DIVIDE;
          end else begin
            residue_start <= 1'b1;
            pass_state <= PASS_READY;
          end
        end
        PASS_DIVIDE: begin
          if (divide_done) begin
            residue_start <= 1'b1;
            pass_state <= PASS_READY;
          end
        end
        PASS_READY: begin
          if (row_ready) begin
            pass_state <= PASS_LEFTOVER;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  assign current_slot = current_level[2:0];
  assign level_finish = pass_state == PASS_MEASURE && residue == '0;

  // Grant several rounds when the residue covers two for every open order
  assign round_size_next = 25'(round_size_low) + {round_size_high, 8'd0};
  assign multi_round = round_size_next != '0 && 26'(residue) >= {round_size_next, 1'b0};

  // Wait one cycle after the start pulse before trusting ready
  assign row_ready = !residue_start && residue_ready;
  assign pass_begin = level_capture || (pass_state == PASS_READY && row_ready);

  // Form the rounds of the next leftover pass
  always_ff @(posedge clk) begin
    if (pass_state == PASS_DRAIN && sums_done) begin
      residue <= allocating ? filled_target - pass_sum : residue_left;
      open_orders <= allocating ? pass_open : residue_open;
    end
    // Multiply the open orders by the quantum in two halves
    if (pass_state == PASS_MEASURE) begin
      round_size_low <= 17'(open_orders) * 17'(quantum[7:0]);
      round_size_high <= 17'(open_orders) * 17'(quantum[15:8]);
    end
    if (pass_state == PASS_ROUNDS) begin
      round_size <= round_size_next[AGG_W-1:0];
    end
    if (pass_state == PASS_ROUNDS) begin
      residue_rounds <= AGG_W'(1);
    end else if (pass_state == PASS_DIVIDE && divide_done) begin
      residue_rounds <= divide_quotient[AGG_W-1:0];
    end
  end

  assign residue_value = residue;
  assign residue_quantum = quantum;

  pra_serial_div #(
    .NUM_W (AGG_W + 1),
    .DEN_W (AGG_W)
  ) u_rounds_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   ({1'b0, residue}),
    .denominator (round_size),
    .busy        (divide_busy),
    .done        (divide_done),
    .quotient    (divide_quotient),
    .remainder   (divide_remainder)
  );

  // Count the passes and swap the allocation banks
  always_ff @(posedge clk) begin
    if (level_capture) begin
      passes <= '0;
      last_written <= 1'b0;
    end else begin
      if (pass_state == PASS_READY && row_ready) begin
        passes <= passes + 16'd1;
      end
      if (pass_state == PASS_DRAIN && sums_done && !allocating) begin
        last_written <= !last_written;
      end
    end
  end

  // Issue one row a cycle
  // The level bank sees the address one cycle after issue, its data and the
  // allocation-bank data arrive one cycle later.
  assign issue_last = issue_read && issue_row == rows_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else if (pass_begin) begin
      issue <= 1'b1;
    end else if (issue_last) begin
      issue <= 1'b0;
    end
    if (pass_begin) begin
      issue_row <= '0;
    end else if (issue_read) begin
      issue_row <= issue_row + 1'b1;
    end
  end

  // Read a row every cycle, or every second cycle of an allocation pass at four lanes
  // A lane then takes the two records of its bank pair in two cycles, and the
  // level banks serve ingress writes in the cycle between reads.
  if (LANES == RECORDS) begin : g_issue_every_cycle
    assign issue_read = issue;
  end else begin : g_issue_pairs
    logic issue_gap;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_gap <= 1'b0;
      end else begin
        issue_gap <= issue_read && allocating;
      end
    end

    assign issue_read = issue && !issue_gap;
  end

  assign lb_read = issue_read;
  assign lb_read_address = {current_slot, issue_row};

  // Read the input allocation bank beside the level bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      ab_fetch <= 1'b0;
      lane_valid <= 1'b0;
      residue_fetch <= 1'b0;
      residue_row_valid <= 1'b0;
    end else begin
      fetch <= issue_read;
      ab_fetch <= issue_read && !allocating;
      lane_valid <= fetch && allocating;
      residue_fetch <= fetch && !allocating;
      residue_row_valid <= residue_fetch;
    end
    fetch_row <= issue_row;
    ab_fetch_address <= {current_slot, issue_row};
  end

  // Flag the top order for its lane
  always_ff @(posedge clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      lane_top[k] <= top_present && fetch_row == top_position[7:3] && 3'(k) == top_position[2:0];
    end
  end

  // Register the bank outputs for the residue unit
  pra_clock_gate u_row_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (residue_fetch),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      row_quantity[k*QTY_W +: QTY_W] <= lb_read_data[k*32 +: QTY_W];
      row_slot[k*SLOT_W +: SLOT_W] <= lb_read_data[k*32 + QTY_W +: SLOT_W];
    end
    row_fill <= last_written ? ab_read_data[ROW_W +: ROW_W] : ab_read_data[0 +: ROW_W];
  end

  assign residue_row_quantity = row_quantity;
  assign residue_row_fill = row_fill;
  assign residue_row_payload = row_slot[0 +: PAYLOAD_LANES*SLOT_W];

  // Delay the remaining slots by the residue latency
  // The delay line moves only while a leftover row is in it, the same cycles
  // in which the residue unit's own clock runs for that row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_delay_busy <= '0;
    end else begin
      slot_delay_busy <= {slot_delay_busy[RESIDUE_DEPTH-2:1], residue_row_valid};
    end
  end

  pra_clock_gate u_slot_delay_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (residue_row_valid || slot_delay_busy != '0),
    .test_enable (scan_en),
    .gated_clk   (slot_delay_clk)
  );

  always_ff @(posedge slot_delay_clk) begin
    slot_delay[0] <= row_slot[PAYLOAD_LANES*SLOT_W +: DELAYED_LANES*SLOT_W];
    for (int stage = 1; stage < RESIDUE_DEPTH; stage++) begin
      slot_delay[stage] <= slot_delay[stage - 1];
    end
  end

  // Select the pass results
  // Every lane runs the same pipeline, so lane 0's valid stands for all.
  always_comb begin
    if (allocating) begin
      write_valid = lane_out_valid[0];
      write_fill = lane_fill;
      for (int k = 0; k < RECORDS; k++) begin
        write_slot[k*SLOT_W +: SLOT_W] = lane_slot[k*SLOT_W +: SLOT_W];
      end
    end else begin
      write_valid = residue_out_valid;
      write_fill = residue_out_fill;
      write_slot = {slot_delay[RESIDUE_DEPTH-1], residue_out_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      write_row <= '0;
    end else if (write_valid) begin
      write_row <= write_row + 1'b1;
    end
  end

  // Write the output allocation bank and the level's fill bank
  // A leftover pass reads the bank written last and writes the other one,
  // so a bank never sees a read and a write in one cycle.
  assign write_bank = allocating ? 1'b0 : !last_written;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ab_write[bank] = write_valid && write_bank == 1'(bank);
      ab_enable[bank] = ab_write[bank] || (ab_fetch && last_written == 1'(bank));
      ab_address[bank*8 +: 8] = ab_write[bank] ? {current_slot, write_row} : ab_fetch_address;
      fb_write[bank] = write_valid && current_level[0] == 1'(bank);
    end
    for (int k = 0; k < RECORDS; k++) begin
      fb_write_data[k*32 +: 32] = {write_slot[k*SLOT_W +: SLOT_W], write_fill[k*QTY_W +: QTY_W]};
    end
  end

  assign ab_write_data = write_fill;
  assign fb_address = {1'b0, write_row};

  // Sum the fills of each written row
  always_comb begin
    write_sum = '0;
    write_open = '0;
    for (int k = 0; k < RECORDS; k++) begin
      write_sum = write_sum + SUM_W'(write_fill[k*QTY_W +: QTY_W]);
      write_open = write_open + 4'(lane_open[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sums_done <= 1'b0;
    end else begin
      sum_valid <= write_valid;
      sums_done <= sum_valid && sum_last;
    end
    sum_last <= write_row == rows_last;
    row_sum <= write_sum;
    row_open <= write_open;
  end

  // Accumulate the pass totals
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      pass_sum <= '0;
      pass_open <= '0;
    end else if (sum_valid) begin
      pass_sum <= pass_sum + AGG_W'(row_sum);
      pass_open <= pass_open + 9'(row_open);
    end
  end

  // Store the results of the finished level
  for (genvar parity = 0; parity < 2; parity++) begin : g_result
    always_ff @(posedge clk) begin
      if (level_finish && current_level[0] == 1'(parity)) begin
        result_filled[parity*AGG_W +: AGG_W] <= pass_sum;
        result_total[parity*AGG_W +: AGG_W] <= total;
        result_passes[parity*16 +: 16] <= passes;
        result_grant[parity*QTY_W +: QTY_W] <= lane_top_grant;
        result_position[parity*8 +: 8] <= top_present ? top_position : '0;
        result_present[parity] <= top_present;
      end
    end

    // Keep the residue of the pro-rata step for the fill header
    // It is taken at the measure after the allocation pass, the only one with no pass
    // counted yet. Level n+2 starts only after egress has read level n's last fill row,
    // which follows its header into the egress queue, so the entry holds meanwhile.
    always_ff @(posedge clk) begin
      if (pass_state == PASS_MEASURE && passes == '0 && current_level[0] == 1'(parity)) begin
        result_residue[parity*AGG_W +: AGG_W] <= residue;
      end
    end
  end

  // Arm the checks at a reset outside shift
  // A random start state or a scan shift can break these rules before the
  // reset reaches the unit, so nothing is checked until the local reset has
  // been low with scan_en at 0. An unknown scan_en also clears the flag. The
  // flag clears only at the first shift edge, so each check tests scan_en too.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en == 1'b0) begin
      if (!rst_n) begin
        checks_armed <= 1'b1;
      end
    end else begin
      checks_armed <= 1'b0;
    end
  end

  // Check the level conserves the aggressor quantity
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && checks_armed && level_finish) begin
      assert (pass_sum == filled_target);
    end
    if (rst_n && !scan_en && checks_armed && allocating) begin
      assert (lane_out_valid == '0 || lane_out_valid == '1);
    end
    if (rst_n && !scan_en && checks_armed && divide_start) begin
      assert (!divide_busy);
    end
    if (rst_n && !scan_en && checks_armed && divide_done) begin
      assert (divide_remainder < round_size);
      assert (!divide_quotient[AGG_W]);
    end
  end

  // Check the allocation flag follows the pass state
  // Only the drain keeps the flag of the pass before it. Nothing reads the flag
  // between levels, so only this check sees it left over from before a reset.
  allocating_state : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && pass_state != PASS_DRAIN |-> allocating === (pass_state == PASS_ALLOC));

  // Check a pass issues all its rows before its drain
  drain_after_issue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && pass_state == PASS_DRAIN |-> !issue);

  // Check the launch registers and the descriptor behind them hold from the reciprocal start to the capture
  // The descriptor check is what makes an open load enable on these registers harmless.
  launch_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && launch_state != LAUNCH_EMPTY) |->
      $stable(recip_aggressor) && $stable(recip_total) && $stable(recip_top_present)
      && $stable(recip_top_quantity) && $stable(recip_fraction) && $stable(launch_rows_last)
      && $stable(launch_min_lot) && $stable(launch_quantum) && $stable(launch_top_position));

  // Sample the local reset at both edges. The disable reads rst_n after the edge, so at an edge where the
  // reset acts it can already see the next value, which a random start state sets high after one low cycle.
  launch_source_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && launch_state != LAUNCH_EMPTY) && rst_n === 1'b1 && launch_state != LAUNCH_EMPTY |->
      $stable(desc_aggressor) && $stable(desc_total) && $stable(desc_top_found)
      && $stable(desc_top_quantity) && $stable(desc_fraction) && $stable(desc_count)
      && $stable(desc_min_lot) && $stable(desc_quantum) && $stable(desc_top_position));

  // Check the leftover row and slot delay clocks run only for leftover rows
  row_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !residue_fetch |-> !u_row_gate.gate_enable);

  slot_delay_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !residue_row_valid && $past(!residue_row_valid, 1) && $past(!residue_row_valid, 2)
      && $past(!residue_row_valid, 3) && $past(!residue_row_valid, 4) |-> !u_slot_delay_gate.gate_enable);

  // Check the leftover row registers load only with a leftover row
  row_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && !residue_fetch) |->
      $stable(row_quantity) && $stable(row_slot) && $stable(row_fill));

endmodule
