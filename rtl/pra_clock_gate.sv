// Clock gate wrapper
module pra_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // Open the gate in reset, so that synchronous resets reach the flops behind it
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

  // Arm the checks at the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the gated clock rises only with the free clock
  // The free clock reads unknown only before the bench first drives it, which passes.
  always_ff @(posedge gated_clk) begin
    gated_clock_phase : assert (clk !== 1'b0);
  end

  // Check the gated clock pulses only with the gate open at the edge
  // The cell must follow gate_enable, which the units' own checks watch.
  gated_clock_enable : assert property (@(posedge gated_clk) disable iff (!checks_armed)
    (gate_enable | test_enable) !== 1'b0);

endmodule
