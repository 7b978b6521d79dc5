// Scan shift testbench
module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int CHECKED = 512;
  localparam int OVERLAP = 64;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic md_in_valid;
  logic [511:0] md_in_data;
  logic md_out_valid;
  logic [511:0] md_out_data;

  batfish_pra dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [30:0] prbs [CHAINS];

  // Count the bits at scan_out that differ from scan_in delayed by lag cycles
  function automatic int mismatches(int chain, int lag, bit invert);
    int count = 0;
    for (int cycle = 0; cycle + lag < CYCLES; cycle++) begin
      if (seen[cycle + lag][chain] !== (sent[cycle][chain] ^ invert)) count++;
    end
    return count;
  endfunction

  // Drive every functional input with noise, which the scan enable must keep out of the flops
  task automatic scramble_inputs();
    rst_n = 1'($urandom());
    in_valid = 1'($urandom());
    out_ready = 1'($urandom());
    md_in_valid = 1'($urandom());
    for (int word = 0; word < 8; word++) in_data[32 * word +: 32] = $urandom();
    for (int word = 0; word < 16; word++) md_in_data[32 * word +: 32] = $urandom();
  endtask

  initial begin
    int failures;
    int seed;

    failures = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'(32'h2545_f491 * (chain + seed)) | 31'd1;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d cycles of %0.1f ns", CHAINS, longest(), CYCLES, PERIOD / 1ns);

    // Shift a PRBS31 sequence into every chain at once
    scan_en = 1'b1;
    scan_in = '0;
    scramble_inputs();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        sent[cycle][chain] = prbs[chain][0];
      end
      scan_in = sent[cycle];
      scramble_inputs();
      if (cycle % 256 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    // Compare each chain at its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      string polarity;
      bit found;

      length = CHAIN_LENGTH[chain];
      wrong = mismatches(chain, length, CHAIN_INVERTS[chain]);
      polarity = CHAIN_INVERTS[chain] ? "inverting" : "non-inverting";
      if (wrong == 0) begin
        $display("scan_shift: chain %0d ok, %0d cycles, %s, %0d bits compared", chain, length, polarity, CYCLES - length);
        continue;
      end
      failures++;
      $display("scan_shift: chain %0d FAILED, %0d of %0d bits differ from %0d cycles %s", chain, wrong, CYCLES - length, length, polarity);

      // Find the delay and polarity that the chain does show
      found = 1'b0;
      for (int lag = 0; lag + OVERLAP <= CYCLES && !found; lag++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          if (mismatches(chain, lag, 1'(invert)) == 0) begin
            $display("scan_shift: chain %0d shifts in %0d cycles, %s", chain, lag, invert ? "inverting" : "non-inverting");
            found = 1'b1;
          end
        end
      end
      if (!found) $display("scan_shift: chain %0d matches no delay of 0 to %0d cycles", chain, CYCLES - OVERLAP);
    end

    if (failures) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
