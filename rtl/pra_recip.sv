// Shared reciprocal unit
module pra_recip
  import pra_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [AGG_W-1:0]   aggressor,
  input  logic [AGG_W-1:0]   total,
  input  logic               top_present,
  input  logic [QTY_W-1:0]   top_quantity,
  input  logic [FRAC_W-1:0]  fraction,
  output logic               busy,
  output logic               done,
  output logic               fill_all,
  output logic [QTY_W-1:0]   top_grant,
  output logic [AGG_W-1:0]   rem_aggressor,
  output logic [AGG_W-1:0]   rem_total,
  output logic [RATIO_W-1:0] ratio
);

  localparam int NUM_W = AGG_W + RATIO_FRAC;
  localparam int HALF_W = FRAC_W / 2;
  localparam int SHARE_W = AGG_W + FRAC_W;

  logic unit_clk;

  pra_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Step the sequence on the free clock
  logic [4:1] phase;
  logic       divide_done;
  logic       divide_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      phase <= {phase[3:1], start};
      done <= (phase[4] & fill_all) | divide_done;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // Capture the level
  logic [AGG_W-1:0]  aggressor_held;
  logic [AGG_W-1:0]  total_held;
  logic              top_held;
  logic [QTY_W-1:0]  top_quantity_held;
  logic [FRAC_W-1:0] fraction_held;

  always_ff @(posedge unit_clk) begin
    if (start) begin
      aggressor_held <= aggressor;
      total_held <= total;
      top_held <= top_present;
      top_quantity_held <= top_quantity;
      fraction_held <= fraction;
    end
  end

  // The registers below reload every enabled cycle and settle one stage a cycle after the capture
  logic [AGG_W+HALF_W-1:0] share_low;
  logic [AGG_W+HALF_W-1:0] share_high;

  always_ff @(posedge unit_clk) begin
    share_low <= aggressor_held * fraction_held[HALF_W-1:0];
    share_high <= aggressor_held * fraction_held[FRAC_W-1:HALF_W];
    fill_all <= aggressor_held >= total_held;
  end

  // Cap the top-order grant floor(A x P / 128) at the order
  logic [SHARE_W-1:0] share;
  logic [SHARE_W-8:0] share_whole;

  assign share = SHARE_W'(share_low) + (SHARE_W'(share_high) << HALF_W);
  assign share_whole = share[SHARE_W-1:7];

  always_ff @(posedge unit_clk) begin
    if (fill_all | ~top_held) begin
      top_grant <= '0;
    end else if (share_whole < (SHARE_W - 7)'(top_quantity_held)) begin
      top_grant <= share_whole[QTY_W-1:0];
    end else begin
      top_grant <= top_quantity_held;
    end
  end

  // Take the grant off A and T
  always_ff @(posedge unit_clk) begin
    rem_aggressor <= aggressor_held - AGG_W'(top_grant);
    rem_total <= total_held - AGG_W'(top_grant);
  end

  // Divide for F = floor(A' x 2^RATIO_FRAC / T') unless the level fills completely
  logic [NUM_W-1:0] quotient;
  logic [AGG_W-1:0] unused_remainder;

  pra_serial_div #(
    .NUM_W (NUM_W),
    .DEN_W (AGG_W)
  ) u_divider (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (phase[4] & ~fill_all),
    .numerator   ({rem_aggressor, RATIO_FRAC'(0)}),
    .denominator (rem_total),
    .busy        (divide_busy),
    .done        (divide_done),
    .quotient    (quotient),
    .remainder   (unused_remainder)
  );

  assign ratio = fill_all ? '0 : quotient[RATIO_W-1:0];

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

  // Check busy falls after done and the unit clock stops until the next start
  busy_clears : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && done && !start |=> !busy);

  busy_needs_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !busy && !start |=> !busy);

  gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !start && !busy |-> !u_gate.gate_enable);

endmodule
