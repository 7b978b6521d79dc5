// Two-stage fixed-width multiplier
module pra_mul_fixed #(
  parameter int R_W = 16,
  parameter int F_W = 20,
  parameter int GUARD = 4,
  parameter int ROWS_PER_GROUP = 5
) (
  input  logic           clk,
  input  logic [R_W-1:0] r,
  input  logic [F_W-1:0] ratio,
  output logic [R_W-1:0] estimate
);

  // Columns below KEEP are dropped, so a column sum counts in units of 2^KEEP
  localparam int KEEP = F_W - GUARD;
  localparam int SUM_W = R_W + GUARD;
  localparam int GROUPS = (F_W + ROWS_PER_GROUP - 1) / ROWS_PER_GROUP;

  // Half an output unit, which centres the error of the estimate on the exact quotient
  localparam logic [SUM_W-1:0] COMPENSATION = SUM_W'(1) << (GUARD - 1);

  logic [R_W+F_W-1:0] shifted [F_W];
  logic [SUM_W-1:0]   row [F_W];
  logic [SUM_W-1:0]   aligned [GROUPS];
  logic [SUM_W-1:0]   total;

  // Form the kept part of each row
  for (genvar j = 0; j < F_W; j++) begin : g_row
    assign shifted[j] = ((R_W + F_W)'(r) << j) >> KEEP;
    assign row[j] = ratio[j] ? shifted[j][SUM_W-1:0] : '0;
  end

  // Add the rows of each group and register the group sums
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * ROWS_PER_GROUP;
    localparam int LAST = (FIRST + ROWS_PER_GROUP > F_W) ? F_W - 1 : FIRST + ROWS_PER_GROUP - 1;
    localparam int TOP_ROW_W = (R_W + LAST > KEEP) ? R_W + LAST - KEEP : 0;
    localparam int WIDTH = (TOP_ROW_W + 1 < SUM_W) ? TOP_ROW_W + 1 : SUM_W;

    logic [SUM_W-1:0] sum;
    logic [WIDTH-1:0] partial;

    always_comb begin
      sum = '0;
      for (int j = FIRST; j <= LAST; j++) begin
        sum = sum + row[j];
      end
    end

    always_ff @(posedge clk) begin
      partial <= sum[WIDTH-1:0];
    end

    assign aligned[g] = SUM_W'(partial);
  end

  // Add the group sums and the compensation, then drop the guard columns
  always_comb begin
    total = COMPENSATION;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + aligned[g];
    end
  end

  always_ff @(posedge clk) begin
    estimate <= total[SUM_W-1:GUARD];
  end

endmodule
