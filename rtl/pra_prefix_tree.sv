// Level total and top-order search
module pra_prefix_tree
  import pra_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic                      beat_last,
  input  logic [2:0]                beat_slot,
  input  logic [$clog2(ROWS_PER_LEVEL)-1:0] beat_index,
  input  logic [QTY_W-1:0]          beat_min_lot,
  input  logic [RECORDS*QTY_W-1:0]  beat_quantity,

  output logic                      level_done,
  output logic [2:0]                level_slot,
  output logic [AGG_W-1:0]          level_total,
  output logic                      top_found,
  output logic [7:0]                top_position,
  output logic [QTY_W-1:0]          top_quantity
);

  localparam int CHUNK_W = QTY_W + $clog2(RECORDS);

  logic [CHUNK_W-1:0] beat_sum;
  logic [RECORDS-1:0] beat_eligible;
  logic [2:0] first_eligible;
  logic [QTY_W-1:0] first_quantity;

  logic chunk_valid;
  logic chunk_first;
  logic chunk_last;
  logic [2:0] chunk_slot;
  logic [$clog2(ROWS_PER_LEVEL)-1:0] chunk_index;
  logic [CHUNK_W-1:0] chunk_sum;
  logic chunk_found;
  logic [2:0] chunk_record;
  logic [QTY_W-1:0] chunk_quantity;

  // Sum the beat and find its oldest eligible record
  always_comb begin
    beat_sum = '0;
    first_eligible = '0;
    first_quantity = '0;
    for (int k = 0; k < RECORDS; k++) begin
      beat_sum = beat_sum + CHUNK_W'(beat_quantity[k*QTY_W +: QTY_W]);
      beat_eligible[k] = beat_quantity[k*QTY_W +: QTY_W] >= beat_min_lot;
    end
    for (int k = RECORDS - 1; k >= 0; k--) begin
      if (beat_eligible[k]) begin
        first_eligible = 3'(k);
        first_quantity = beat_quantity[k*QTY_W +: QTY_W];
      end
    end
  end

  // Register the chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= beat_valid;
    end
    if (beat_valid) begin
      chunk_first <= beat_first;
      chunk_last <= beat_last;
      chunk_slot <= beat_slot;
      chunk_index <= beat_index;
      chunk_sum <= beat_sum;
      chunk_found <= |beat_eligible;
      chunk_record <= first_eligible;
      chunk_quantity <= first_quantity;
    end
  end

  // Accumulate the running total
  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      if (chunk_first) begin
        level_total <= AGG_W'(chunk_sum);
      end else begin
        level_total <= level_total + AGG_W'(chunk_sum);
      end
    end
  end

  // Keep the oldest eligible order of the level
  always_ff @(posedge clk) begin
    if (chunk_valid && (chunk_first || !top_found)) begin
      top_found <= chunk_found;
      top_position <= {chunk_index, chunk_record};
      top_quantity <= chunk_quantity;
    end
  end

  // Flag the finished level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_done <= 1'b0;
    end else begin
      level_done <= chunk_valid && chunk_last;
    end
    if (chunk_valid) begin
      level_slot <= chunk_slot;
    end
  end

  // Arm the checks at a reset outside shift
  // A random start state or a scan shift can break these rules before the
  // reset reaches the unit, so nothing is checked until the local reset has
  // been low with scan_en at 0. An unknown scan_en also clears the flag. The
  // flag clears only at the first shift edge, so each check tests scan_en too.
  // Nothing but these checks reads scan_en in this unit.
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

  // Check the chunk fields load only with a beat
  chunk_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && !beat_valid) |->
      $stable(chunk_first) && $stable(chunk_last) && $stable(chunk_slot) && $stable(chunk_index)
      && $stable(chunk_sum) && $stable(chunk_found) && $stable(chunk_record) && $stable(chunk_quantity));

endmodule
