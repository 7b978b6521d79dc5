// Serial divider unit testbench
module pra_serial_div_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int NUM_W = 44;
  localparam int DEN_W = 24;
  localparam int SMALL_NUM_W = 10;
  localparam int SMALL_DEN_W = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #388 clk = ~clk;

  // Full-size divider
  logic             start = 1'b0;
  logic [NUM_W-1:0] numerator = '0;
  logic [DEN_W-1:0] denominator = '1;
  logic             busy;
  logic             done;
  logic [NUM_W-1:0] quotient;
  logic [DEN_W-1:0] remainder;

  pra_serial_div #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .numerator   (numerator),
    .denominator (denominator),
    .busy        (busy),
    .done        (done),
    .quotient    (quotient),
    .remainder   (remainder)
  );

  // Small divider for the exhaustive sweep
  logic                   small_start = 1'b0;
  logic [SMALL_NUM_W-1:0] small_numerator = '0;
  logic [SMALL_DEN_W-1:0] small_denominator = '1;
  logic                   small_busy;
  logic                   small_done;
  logic [SMALL_NUM_W-1:0] small_quotient;
  logic [SMALL_DEN_W-1:0] small_remainder;

  pra_serial_div #(
    .NUM_W (SMALL_NUM_W),
    .DEN_W (SMALL_DEN_W)
  ) small_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (small_start),
    .numerator   (small_numerator),
    .denominator (small_denominator),
    .busy        (small_busy),
    .done        (small_done),
    .quotient    (small_quotient),
    .remainder   (small_remainder)
  );

  int errors = 0;
  int runs = 0;

  // Divide once on the full-size divider and check result, latency and hold
  task automatic divide(input logic [NUM_W-1:0] n, input logic [DEN_W-1:0] d);
    int cycles;
    int expected_cycles;
    logic [NUM_W-1:0] expected_quotient;
    logic [DEN_W-1:0] expected_remainder;
    expected_quotient = n / NUM_W'(d);
    expected_remainder = DEN_W'(n % NUM_W'(d));
    expected_cycles = (n[NUM_W-1 -: DEN_W] < d) ? NUM_W - DEN_W + 1 : NUM_W + 1;
    @(negedge clk);
    start = 1'b1;
    numerator = n;
    denominator = d;
    @(negedge clk);
    start = 1'b0;
    numerator = {$urandom(), $urandom()};
    denominator = $urandom();
    cycles = 1;
    while (!done && cycles < 100) begin
      if (!busy) begin
        $display("ERROR: busy low before done, %0d / %0d", n, d);
        errors++;
      end
      @(negedge clk);
      cycles++;
    end
    if (cycles != expected_cycles || quotient !== expected_quotient || remainder !== expected_remainder) begin
      $display("ERROR: %0d / %0d gave %0d rem %0d after %0d cycles, expected %0d rem %0d after %0d",
               n, d, quotient, remainder, cycles, expected_quotient, expected_remainder, expected_cycles);
      errors++;
    end
    repeat (3) begin
      @(negedge clk);
      if (done || busy || quotient !== expected_quotient || remainder !== expected_remainder) begin
        $display("ERROR: %0d / %0d did not hold its result", n, d);
        errors++;
      end
    end
    runs++;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || small_busy || small_done) begin
      $display("ERROR: busy or done after reset");
      errors++;
    end

    // Directed cases of both lengths
    $display("pra_serial_div_tb: directed");
    divide(44'd7 << 20, 24'd8);
    divide(44'd0, 24'd1);
    divide(44'hfff_ffff_ffff, 24'd1);
    divide(44'hfff_ffff_ffff, 24'hffffff);
    divide((44'hfffffe) << 20, 24'hffffff);
    divide(44'd1 << 20, 24'hffffff);
    divide(44'h800_0000_0000, 24'h800000);
    divide(44'h7ff_fff0_0000, 24'h800000);

    // Random cases, with the top bits below and above the divisor
    $display("pra_serial_div_tb: random");
    for (int k = 0; k < 2000; k++) begin
      logic [DEN_W-1:0] d;
      logic [NUM_W-1:0] n;
      d = (k % 3 == 0) ? DEN_W'(1 + $urandom() % 1000) : DEN_W'($urandom() | 1);
      n = {$urandom(), $urandom()};
      if (k % 2 == 0) begin
        n = (NUM_W'(n[DEN_W-1:0] % d) << 20) | NUM_W'(n[19:0]);
      end
      divide(n, d);
    end
    $display("pra_serial_div_tb: %0d divisions, %0d errors", runs, errors);

    // Exhaustive on the small divider, back to back
    $display("pra_serial_div_tb: exhaustive %0d by %0d bits", SMALL_NUM_W, SMALL_DEN_W);
    for (int d = 1; d < (1 << SMALL_DEN_W); d++) begin
      for (int n = 0; n < (1 << SMALL_NUM_W); n++) begin
        @(negedge clk);
        small_start = 1'b1;
        small_numerator = SMALL_NUM_W'(n);
        small_denominator = SMALL_DEN_W'(d);
        @(negedge clk);
        small_start = 1'b0;
        small_numerator = $urandom();
        small_denominator = $urandom();
        while (!small_done) begin
          @(negedge clk);
        end
        if (small_quotient != SMALL_NUM_W'(n / d) || small_remainder != SMALL_DEN_W'(n % d)) begin
          $display("ERROR: small %0d / %0d gave %0d rem %0d", n, d, small_quotient, small_remainder);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS pra_serial_div_tb");
    end else begin
      $display("FAIL pra_serial_div_tb (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #500ms;
    $display("FAIL pra_serial_div_tb (watchdog)");
    $finish;
  end

endmodule
