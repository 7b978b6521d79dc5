// Divider lane
module pra_lane
  import pra_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic               in_valid,
  input  logic [QTY_W-1:0]   quantity,
  input  logic               top,
  input  logic [QTY_W-1:0]   top_grant,
  input  logic [AGG_W-1:0]   rem_aggressor,
  input  logic [AGG_W-1:0]   rem_total,
  input  logic [RATIO_W-1:0] ratio,
  input  logic [QTY_W-1:0]   min_lot,
  input  logic               fill_all,
  input  logic [SLOT_W-1:0]  slot_in,
  output logic               out_valid,
  output logic [QTY_W-1:0]   fill,
  output logic [SLOT_W-1:0]  slot_out,
  output logic               open
);

  localparam int STAGES = 9;
  localparam int PRODUCT_W = 27;
  localparam int GUARD = 4;

  logic lane_clk;

  pra_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Shift the valid bits on the free clock
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[STAGES];

  // Copy the level-wide operands
  logic [QTY_W-1:0]   grant_local;
  logic [AGG_W-1:0]   aggressor_local;
  logic [AGG_W-1:0]   total_local;
  logic [RATIO_W-1:0] ratio_local;
  logic [QTY_W-1:0]   min_lot_local;
  logic               fill_all_local;

  always_ff @(posedge lane_clk) begin
    grant_local <= top_grant;
    aggressor_local <= rem_aggressor;
    total_local <= rem_total;
    ratio_local <= ratio;
    min_lot_local <= min_lot;
    fill_all_local <= fill_all;
  end

  // Carry the top flag and the slot beside the arithmetic
  logic [STAGES-1:1]  top_delay;
  logic [SLOT_W-1:0]  slot_delay [1:STAGES];

  always_ff @(posedge lane_clk) begin
    top_delay <= {top_delay[STAGES-2:1], top};
    slot_delay[1] <= slot_in;
    for (int k = 2; k <= STAGES; k++) begin
      slot_delay[k] <= slot_delay[k-1];
    end
  end

  assign slot_out = slot_delay[STAGES];

  // Capture the bank output
  logic [QTY_W-1:0] quantity1;

  always_ff @(posedge lane_clk) begin
    quantity1 <= quantity;
  end

  // Take the grant off the top order
  logic [QTY_W-1:0] remaining2;
  logic [QTY_W-1:0] remaining3;
  logic [QTY_W-1:0] remaining4;

  always_ff @(posedge lane_clk) begin
    remaining2 <= top_delay[1] ? quantity1 - grant_local : quantity1;
    remaining3 <= remaining2;
    remaining4 <= remaining3;
  end

  // Carry whether anything remains after the grant, for the open flag
  logic [STAGES-1:3] remains;

  always_ff @(posedge lane_clk) begin
    remains <= {remains[STAGES-2:3], remaining2 != '0};
  end

  // Form the quotient estimate, and the exact product two stages later
  // The product is needed only at stage 6, beside the estimate multiplied
  // back, so it starts from the remaining quantity at stage 4 rather than
  // being carried two stages. The level-wide operands hold for every row in
  // the lane (see the check below).
  logic [PRODUCT_W-1:0] product6;
  logic [QTY_W-1:0]     estimate4;

  pra_mul_low #(
    .A_W     (AGG_W),
    .B_W     (QTY_W),
    .OUT_W   (PRODUCT_W),
    .GROUP_W (6)
  ) u_product (
    .clk     (lane_clk),
    .a       (aggressor_local),
    .b       (remaining4),
    .product (product6)
  );

  pra_mul_fixed #(
    .R_W            (QTY_W),
    .F_W            (RATIO_W),
    .GUARD          (GUARD),
    .ROWS_PER_GROUP (5)
  ) u_estimate (
    .clk      (lane_clk),
    .r        (remaining2),
    .ratio    (ratio_local),
    .estimate (estimate4)
  );

  // Multiply the estimate back by T', low bits only
  logic [PRODUCT_W-1:0] back6;
  logic [QTY_W-1:0]     quotient5;
  logic [QTY_W-1:0]     quotient6;

  pra_mul_low #(
    .A_W     (QTY_W),
    .B_W     (AGG_W),
    .OUT_W   (PRODUCT_W),
    .GROUP_W (6)
  ) u_back (
    .clk     (lane_clk),
    .a       (estimate4),
    .b       (total_local),
    .product (back6)
  );

  // Pass the whole quantity through as the quotient when the level fills completely
  always_ff @(posedge lane_clk) begin
    quotient5 <= fill_all_local ? remaining4 : estimate4;
    quotient6 <= quotient5;
  end

  // Test the remainder against 0 and T'
  logic [PRODUCT_W-1:0] low_difference;
  logic [PRODUCT_W-1:0] high_difference;
  logic                 decrement7;
  logic                 increment7;
  logic [QTY_W-1:0]     quotient7;

  assign low_difference = product6 - back6;
  assign high_difference = product6 - back6 - PRODUCT_W'(total_local);

  always_ff @(posedge lane_clk) begin
    decrement7 <= low_difference[PRODUCT_W-1] & ~fill_all_local;
    increment7 <= ~high_difference[PRODUCT_W-1] & ~fill_all_local;
    quotient7 <= quotient6;
  end

  // Correct the estimate
  logic [QTY_W-1:0] share8;

  always_ff @(posedge lane_clk) begin
    share8 <= quotient7 + QTY_W'(increment7) - QTY_W'(decrement7);
  end

  // Zero small shares and add the grant
  logic             below_lot;
  logic [QTY_W-1:0] kept_share;
  logic [QTY_W-1:0] added_grant;

  assign below_lot = ~fill_all_local & (share8 < min_lot_local);
  assign kept_share = below_lot ? '0 : share8;
  assign added_grant = top_delay[8] ? grant_local : '0;

  // Flag an order whose fill stays below its quantity
  // Below fill-all the level-wide operands keep A' < T', so every share is
  // below its remaining quantity R and the order stays open exactly when R is
  // not zero. At fill-all every order fills.
  always_ff @(posedge lane_clk) begin
    fill <= kept_share + added_grant;
    open <= remains[STAGES-1] && !fill_all_local;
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

  // Check the latency against the package once the lane has been out of reset that long
  // The reset copy is unknown for the first edges after power-up, so only a known high counts.
  latency_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH) !== 1'b1 || out_valid === $past(in_valid, LANE_DEPTH));

  latency_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH) !== 1'b1 || !out_valid || slot_out === $past(slot_in, LANE_DEPTH));

  latency_fill : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH) !== 1'b1 || !out_valid || fill <= $past(quantity, LANE_DEPTH));

  // Check the open flag against the quantity that entered the lane
  latency_open : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH) !== 1'b1 || !out_valid || open === (fill < $past(quantity, LANE_DEPTH)));

  // Check the operand range that the open flag relies on
  open_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH) !== 1'b1 || !valid[STAGES - 1] || fill_all_local || aggressor_local < total_local);

  // Check that the product's operand is the one the row met at stage 2
  // The product takes aggressor_local two stages after the estimate took its
  // level-wide operands, so the copy must not change under a row in between.
  product_operand : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n, LANE_DEPTH) !== 1'b1 || !valid[4] || aggressor_local === $past(aggressor_local, 2));

endmodule
