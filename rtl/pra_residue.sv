// Leftover-pass residue unit
module pra_residue
  import pra_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [AGG_W-1:0]         residue_in,
  input  logic [AGG_W-1:0]         rounds,
  input  logic [QTY_W-1:0]         quantum,
  output logic                     ready,
  input  logic                     row_valid,
  input  logic [RECORDS*QTY_W-1:0] row_quantity,
  input  logic [RECORDS*QTY_W-1:0] row_fill,
  input  logic [63:0]              row_payload,
  output logic                     out_valid,
  output logic [RECORDS*QTY_W-1:0] out_fill,
  output logic [63:0]              out_payload,
  output logic [AGG_W-1:0]         residue,
  output logic [COUNT_W-1:0]       open_count
);

  localparam int STAGES = 5;
  localparam int PAYLOAD_W = 64;
  localparam int PREFIX_W = QTY_W + 3;
  localparam int LIMIT_W = 2 * QTY_W;
  localparam int DIGIT_W = 4;
  localparam int DIGITS = QTY_W / DIGIT_W;

  // Step the sequence on the free clock
  logic [2:1]      setup;
  logic [STAGES:1] valid;
  logic            unit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= '0;
      valid <= '0;
      ready <= 1'b0;
    end else begin
      setup <= {setup[1], start};
      valid <= {valid[STAGES-1:1], row_valid};
      if (start) begin
        ready <= 1'b0;
      end else if (setup[2]) begin
        ready <= 1'b1;
      end
    end
  end

  assign out_valid = valid[STAGES];

  pra_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start | (|setup) | row_valid | (|valid[STAGES-1:1])),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Capture the pass settings, with m saturated to 16 bits
  logic [QTY_W-1:0] rounds_held;
  logic [QTY_W-1:0] quantum_held;

  always_ff @(posedge unit_clk) begin
    if (start) begin
      rounds_held <= (|rounds[AGG_W-1:QTY_W]) ? '1 : rounds[QTY_W-1:0];
      quantum_held <= quantum;
    end
  end

  // Form the cap limit min(m x Q, 65535) over the two cycles after start
  logic [QTY_W+DIGIT_W-1:0] limit_part [DIGITS];
  logic [LIMIT_W-1:0]       limit_sum;
  logic [QTY_W-1:0]         cap_limit;

  always_ff @(posedge unit_clk) begin
    for (int d = 0; d < DIGITS; d++) begin
      limit_part[d] <= rounds_held * quantum_held[d*DIGIT_W +: DIGIT_W];
    end
  end

  always_comb begin
    limit_sum = '0;
    for (int d = 0; d < DIGITS; d++) begin
      limit_sum = limit_sum + (LIMIT_W'(limit_part[d]) << (d * DIGIT_W));
    end
  end

  always_ff @(posedge unit_clk) begin
    cap_limit <= (|limit_sum[LIMIT_W-1:QTY_W]) ? '1 : limit_sum[QTY_W-1:0];
  end

  // Capture the bank outputs
  logic [QTY_W-1:0]     quantity1 [RECORDS];
  logic [QTY_W-1:0]     fill1 [RECORDS];
  logic [PAYLOAD_W-1:0] payload1;

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      quantity1[k] <= row_quantity[k*QTY_W +: QTY_W];
      fill1[k] <= row_fill[k*QTY_W +: QTY_W];
    end
    payload1 <= row_payload;
  end

  // Cap each order at its room
  logic [QTY_W-1:0]     room [RECORDS];
  logic [QTY_W-1:0]     cap2 [RECORDS];
  logic [QTY_W-1:0]     fill2 [RECORDS];
  logic [RECORDS-1:0]   limited2;
  logic [RECORDS-1:0]   roomy2;
  logic [PAYLOAD_W-1:0] payload2;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      room[k] = quantity1[k] - fill1[k];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      limited2[k] <= room[k] > cap_limit;
      roomy2[k] <= room[k] != '0;
      cap2[k] <= (room[k] > cap_limit) ? cap_limit : room[k];
      fill2[k] <= fill1[k];
    end
    payload2 <= payload1;
  end

  // Sum the caps in time priority
  logic [PREFIX_W-1:0]  ends [RECORDS];
  logic [PREFIX_W-1:0]  ends3 [RECORDS];
  logic [QTY_W-1:0]     cap3 [RECORDS];
  logic [QTY_W-1:0]     fill3 [RECORDS];
  logic [RECORDS-1:0]   limited3;
  logic [RECORDS-1:0]   roomy3;
  logic [PAYLOAD_W-1:0] payload3;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      ends[k] = '0;
      for (int j = 0; j <= k; j++) begin
        ends[k] = ends[k] + PREFIX_W'(cap2[j]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      ends3[k] <= ends[k];
      cap3[k] <= cap2[k];
      fill3[k] <= fill2[k];
    end
    limited3 <= limited2;
    roomy3 <= roomy2;
    payload3 <= payload2;
  end

  // Grant beside the residue register
  logic [AGG_W-1:0]     remaining;
  logic [AGG_W-1:0]     starts [RECORDS];
  logic [RECORDS-1:0]   full;
  logic [RECORDS-1:0]   some;
  logic [QTY_W-1:0]     part [RECORDS];
  logic [QTY_W-1:0]     grant4 [RECORDS];
  logic [QTY_W-1:0]     fill4 [RECORDS];
  logic [RECORDS-1:0]   open4;
  logic [PAYLOAD_W-1:0] payload4;

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      starts[k] = (k == 0) ? '0 : AGG_W'(ends3[k == 0 ? 0 : k-1]);
      full[k] = remaining >= AGG_W'(ends3[k]);
      some[k] = remaining > starts[k];
      part[k] = QTY_W'(remaining - starts[k]);
    end
  end

  // Update the residue as R <= max(R - S, 0) on each row
  always_ff @(posedge unit_clk) begin
    if (start) begin
      remaining <= residue_in;
    end else if (valid[3]) begin
      remaining <= full[RECORDS-1] ? remaining - AGG_W'(ends3[RECORDS-1]) : '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      grant4[k] <= full[k] ? cap3[k] : (some[k] ? part[k] : '0);
      open4[k] <= limited3[k] | (roomy3[k] & ~full[k]);
      fill4[k] <= fill3[k];
    end
    payload4 <= payload3;
  end

  // Add the grants and count the open orders
  logic [3:0] open_row;

  always_comb begin
    open_row = '0;
    for (int k = 0; k < RECORDS; k++) begin
      open_row = open_row + 4'(open4[k]);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < RECORDS; k++) begin
      out_fill[k*QTY_W +: QTY_W] <= fill4[k] + grant4[k];
    end
    out_payload <= payload4;
  end

  // Publish the open count and the residue
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      open_count <= '0;
      residue <= '0;
    end else begin
      if (start) begin
        open_count <= '0;
      end else if (valid[4]) begin
        open_count <= open_count + COUNT_W'(open_row);
      end
      if (setup[1] | valid[4]) begin
        residue <= remaining;
      end
    end
  end

  // Check the depth against the package
  depth_matches : assert property (@(posedge clk) STAGES == RESIDUE_DEPTH);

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

  // Check the unit clock runs only for the set-up and the rows of a pass
  gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !start && setup == '0 && !row_valid && valid[STAGES-1:1] == '0
      |-> !u_gate.gate_enable);

endmodule
