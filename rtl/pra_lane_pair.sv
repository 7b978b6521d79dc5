// Lane pair row hold
module pra_lane_pair
  import pra_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // rows from the level banks
  input  logic                      row_valid,
  input  logic [RECORDS*32-1:0]     row_data,
  input  logic [RECORDS-1:0]        row_top,

  // records into the lanes
  output logic                      lane_valid,
  output logic [LANES*32-1:0]       lane_record,
  output logic [LANES-1:0]          lane_top,

  // fills out of the lanes
  input  logic [LANES-1:0]          lane_out_valid,
  input  logic [LANES*QTY_W-1:0]    lane_fill,
  input  logic [LANES*SLOT_W-1:0]   lane_slot,
  input  logic [LANES-1:0]          lane_open,

  // rows of fills
  output logic [LANES-1:0]          fill_valid,
  output logic [RECORDS*QTY_W-1:0]  fill_row,
  output logic [RECORDS*SLOT_W-1:0] slot_row,
  output logic [RECORDS-1:0]        open_row
);

  localparam int PER_LANE = RECORDS / LANES;

  if (PER_LANE != 2) begin : g_pair_only
    $error("pra_lane_pair serves two records a lane, not %0d", PER_LANE);
  end

  // Mark the second cycle of each row
  logic second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= row_valid;
    end
  end

  // Hold the odd records of the row for the second cycle
  logic hold_clk;
  logic [LANES*32-1:0] odd_record;
  logic [LANES-1:0] odd_top;

  pra_clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      odd_record[lane*32 +: 32] <= row_data[(2*lane + 1)*32 +: 32];
      odd_top[lane] <= row_top[2*lane + 1];
    end
  end

  // Feed record 2j in the first cycle and 2j+1 in the second
  assign lane_valid = row_valid || second;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_record[lane*32 +: 32] = second ? odd_record[lane*32 +: 32] : row_data[2*lane*32 +: 32];
      lane_top[lane] = second ? odd_top[lane] : row_top[2*lane];
    end
  end

  // Mark the second fill of each pair at the lane outputs
  // The fills leave the lanes in the order the records entered, two a row and
  // rows back to back, so the mark toggles while fills come out.
  logic out_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_second <= 1'b0;
    end else begin
      out_second <= lane_out_valid[0] && !out_second;
    end
  end

  // Hold the even fills until the odd ones arrive
  logic even_clk;
  logic [LANES*QTY_W-1:0] even_fill;
  logic [LANES*SLOT_W-1:0] even_slot;
  logic [LANES-1:0] even_open;

  pra_clock_gate u_even_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_out_valid[0] && !out_second),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_fill <= lane_fill;
    even_slot <= lane_slot;
    even_open <= lane_open;
  end

  // Write the whole row in the second cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_valid[lane] = lane_out_valid[lane] && out_second;
      fill_row[2*lane*QTY_W +: QTY_W] = even_fill[lane*QTY_W +: QTY_W];
      fill_row[(2*lane + 1)*QTY_W +: QTY_W] = lane_fill[lane*QTY_W +: QTY_W];
      slot_row[2*lane*SLOT_W +: SLOT_W] = even_slot[lane*SLOT_W +: SLOT_W];
      slot_row[(2*lane + 1)*SLOT_W +: SLOT_W] = lane_slot[lane*SLOT_W +: SLOT_W];
      open_row[2*lane] = even_open[lane];
      open_row[2*lane + 1] = lane_open[lane];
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

  // Check the row latency from the bank read to the row write
  // The bank read is the cycle before row_valid, so the row is written
  // LANE_DEPTH + 2 cycles after its read, within the 12 that the lane allows.
  row_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH + 1) !== 1'b1 || fill_valid[0] === $past(row_valid, LANE_DEPTH + 1));

  logic [RECORDS*SLOT_W-1:0] row_slots;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      row_slots[k*SLOT_W +: SLOT_W] = row_data[k*32 + QTY_W +: SLOT_W];
    end
  end

  row_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH + 1) !== 1'b1 || !fill_valid[0] || slot_row === $past(row_slots, LANE_DEPTH + 1));

  // Check the lanes run in step
  // Each lane has its own reset copy, and from a random start state a copy can
  // read high before the pin's low reaches it, so the checks below wait until
  // this copy has been high for a whole lane pipeline.
  lanes_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH + 1) !== 1'b1 || lane_out_valid == '0 || lane_out_valid == '1);

  // Check the hold clocks run only for the registers they load
  hold_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH + 1) === 1'b1 && !row_valid |-> !u_hold_gate.gate_enable);

  even_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH + 1) === 1'b1 && !(lane_out_valid[0] && !out_second) |-> !u_even_gate.gate_enable);

  // Check rows come at most every second cycle
  row_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH + 1) === 1'b1 && row_valid |=> !row_valid);

endmodule
