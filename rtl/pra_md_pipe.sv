// Market-data pass-through
module pra_md_pipe
  import pra_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [MD_W-1:0] in_data,
  output logic            out_valid,
  output logic [MD_W-1:0] out_data
);

  logic            valid1;
  logic [MD_W-1:0] data1;
  logic            stage1_clk;
  logic            stage2_clk;

  // Register the valid bits on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      out_valid <= valid1;
    end
  end

  // Gate each data stage by the valid that feeds it
  pra_clock_gate u_gate1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  pra_clock_gate u_gate2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    data1 <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    out_data <= data1;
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

  // Check each stage clock runs only for a valid beat
  stage1_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && in_valid !== 1'b1 |-> !u_gate1.gate_enable);

  stage2_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !valid1 |-> !u_gate2.gate_enable);

endmodule
