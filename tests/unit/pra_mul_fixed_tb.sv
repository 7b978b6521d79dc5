// Fixed-width product unit testbench
module pra_mul_fixed_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

  localparam int GUARD = 4;
  localparam int LATENCY = 2;
  localparam int VECTORS_MAX = 65536;
  localparam logic [63:0] UNUSED = '1;

  logic               clk = 1'b0;
  logic [QTY_W-1:0]   r = '0;
  logic [RATIO_W-1:0] ratio = '0;
  logic [QTY_W-1:0]   estimate;

  // Same parameters as the lane's estimate multiplier
  pra_mul_fixed #(
    .R_W            (QTY_W),
    .F_W            (RATIO_W),
    .GUARD          (GUARD),
    .ROWS_PER_GROUP (5)
  ) dut (
    .clk      (clk),
    .r        (r),
    .ratio    (ratio),
    .estimate (estimate)
  );

  always #388 clk = ~clk;

  logic [63:0] vectors [VECTORS_MAX];
  string       path;
  int          count;
  int          errors = 0;
  int          changed = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("MUL FIXED FAIL: no +vectors=FILE given");
      $finish;
    end

    // Load the model's vectors, which end at the first unused word
    for (int k = 0; k < VECTORS_MAX; k++)
      vectors[k] = UNUSED;
    $readmemh(path, vectors);
    count = 0;
    while (count < VECTORS_MAX && vectors[count] !== UNUSED)
      count++;
    $display("mul_fixed: %0d vectors from %s", count, path);
    if (count == 0) begin
      $display("MUL FIXED FAIL: no vectors read");
      $finish;
    end

    // Apply one vector a cycle and compare each estimate LATENCY cycles later
    for (int k = 0; k < count + LATENCY; k++) begin
      @(negedge clk);
      if (k >= LATENCY) begin
        automatic logic [63:0] vector = vectors[k - LATENCY];
        automatic logic [QTY_W-1:0] expected = vector[QTY_W-1:0];
        if (estimate !== expected) begin
          errors++;
          if (errors <= 10)
            $display("ERROR vector %0d: r=%h F=%h estimate %h, model %h", k - LATENCY, vector[63:48],
                     vector[24 +: RATIO_W], estimate, expected);
        end
      end
      if (k < count) begin
        r = vectors[k][63:48];
        ratio = vectors[k][24 +: RATIO_W];
      end
      if (k > 0 && k % 4096 == 0)
        $display("mul_fixed: %0d vectors applied, %0d errors", k, errors);
    end

    $display("mul_fixed: %0d vectors checked, %0d errors", count, errors);
    if (errors == 0)
      $display("MUL FIXED PASS");
    else
      $display("MUL FIXED FAIL: %0d errors", errors);
    $finish;
  end

endmodule
