// Restoring serial divider
module pra_serial_div #(
  parameter int NUM_W = 44,
  parameter int DEN_W = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             busy,
  output logic             done,
  output logic [NUM_W-1:0] quotient,
  output logic [DEN_W-1:0] remainder
);

  localparam int STEP_W = 8;

  logic [DEN_W-1:0]  divisor;
  logic [DEN_W-1:0]  partial;
  logic [NUM_W-1:0]  bits;
  logic [STEP_W-1:0] steps_left;
  logic              short_start;
  logic [DEN_W:0]    trial;
  logic              fits;
  logic              last_step;

  // Skip the leading quotient bits when the top numerator bits are already below the divisor
  assign short_start = numerator[NUM_W-1 -: DEN_W] < denominator;

  // Subtract the divisor from the shifted partial remainder
  assign trial = {partial, bits[NUM_W-1]} - {1'b0, divisor};
  assign fits = ~trial[DEN_W];
  assign last_step = steps_left == STEP_W'(1);

  // Load or step the divider
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= denominator;
      if (short_start) begin
        partial <= numerator[NUM_W-1 -: DEN_W];
        bits <= numerator << DEN_W;
        steps_left <= STEP_W'(NUM_W - DEN_W);
      end else begin
        partial <= '0;
        bits <= numerator;
        steps_left <= STEP_W'(NUM_W);
      end
    end else if (busy) begin
      partial <= fits ? trial[DEN_W-1:0] : {partial[DEN_W-2:0], bits[NUM_W-1]};
      bits <= {bits[NUM_W-2:0], fits};
      steps_left <= steps_left - STEP_W'(1);
    end
  end

  // Track busy and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & last_step & ~start;
      if (start) begin
        busy <= 1'b1;
      end else if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  assign quotient = bits;
  assign remainder = partial;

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

  // Check the supported widths
  divider_widths : assert property (@(posedge clk) NUM_W > DEN_W && NUM_W < 256);

  // Check the divider holds its result from done to the next start
  // The reciprocal unit reads no remainder, so only this check sees it move.
  result_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && !start && !busy) |->
      $stable(partial) && $stable(bits) && $stable(steps_left) && $stable(divisor));

endmodule
