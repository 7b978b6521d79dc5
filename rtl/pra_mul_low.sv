// Two-stage low-part multiplier
module pra_mul_low #(
  parameter int A_W = 24,
  parameter int B_W = 16,
  parameter int OUT_W = 27,
  parameter int GROUP_W = 6
) (
  input  logic             clk,
  input  logic [A_W-1:0]   a,
  input  logic [B_W-1:0]   b,
  output logic [OUT_W-1:0] product
);

  localparam int GROUPS = (A_W + GROUP_W - 1) / GROUP_W;

  logic [OUT_W-1:0] aligned [GROUPS];
  logic [OUT_W-1:0] total;

  // Multiply each slice of a, keeping only the bits below OUT_W
  for (genvar k = 0; k < GROUPS; k++) begin : g_slice
    localparam int LOW = k * GROUP_W;
    localparam int WIDTH = (A_W - LOW < GROUP_W) ? A_W - LOW : GROUP_W;
    localparam int KEEP = (WIDTH + B_W < OUT_W - LOW) ? WIDTH + B_W : OUT_W - LOW;

    logic [WIDTH+B_W-1:0] full;
    logic [KEEP-1:0]      partial;

    assign full = a[LOW +: WIDTH] * b;

    always_ff @(posedge clk) begin
      partial <= full[KEEP-1:0];
    end

    assign aligned[k] = OUT_W'(partial) << LOW;
  end

  // Add the slices
  always_comb begin
    total = '0;
    for (int k = 0; k < GROUPS; k++) begin
      total = total + aligned[k];
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
