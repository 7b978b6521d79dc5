// batfish-pra port figures
module batfish_pra_port_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int LEVEL_ORDERS = 256;
  localparam int LEVEL_BEATS = 1 + LEVEL_ORDERS / 8;
  localparam int LEVEL_QUANTITY = 4;
  localparam int ANSWER_STREAM = 64;
  localparam int WATCHDOG_CYCLES = 100000;

  // Hold in_ready low this long before the count of accepted packets is final.
  // It is twenty times a level of 256 orders at four lanes, so the engine has
  // done all the work that it can do with egress stalled.
  localparam int HOLD_CYCLES = 2500;

  // ports
  logic clk;
  logic rst_n;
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
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  batfish_pra dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .md_in_valid(md_in_valid),
    .md_in_data(md_in_data),
    .md_out_valid(md_out_valid),
    .md_out_data(md_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings and expected figures, -1 when not given
  real period_ns;
  string block;
  int expect_configurations;
  int expect_levels;
  int expect_packet_cycles;
  int expect_answer_cycles;

  // sender: beats of the packets on offer, each with its packet's last-beat flag
  logic [255:0] offered[$];
  bit offered_last[$];
  bit in_fire;
  int packets_sent;
  int packets_accepted;

  // receiver: beats taken, with the edge that took each
  bit out_fire;
  logic [255:0] out_data_taken;
  logic [255:0] taken[$];
  int taken_cycle[$];

  int cycle;
  int errors;

  initial begin
    clk = 1'b0;
    period_ns = 0.7758;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Count and report a failure
  function automatic void fail(string message);
    errors++;
    $error("port: %s, %s", block, message);
  endfunction

  // Check a measured figure against the interface
  function automatic void check(string figure, int measured, int expected);
    if (expected < 0)
      fail($sformatf("%s: %0d measured, no expected figure given", figure, measured));
    else if (measured != expected)
      fail($sformatf("%s: %0d, expected %0d", figure, measured, expected));
    else
      $display("port: %s, %s: %0d as expected", block, figure, measured);
  endfunction

  // Queue one configuration packet, tagged with its number
  function automatic void push_configuration();
    logic [255:0] header;
    header = '0;
    header[1:0] = 2'd2;
    header[7:4] = 4'(packets_sent);
    header[31:16] = 16'd1;
    header[47:32] = 16'd1;
    header[95:64] = 32'(packets_sent);
    offered.push_back(header);
    offered_last.push_back(1'b1);
    packets_sent++;
  endfunction

  // Queue one level of equal orders and half their total as aggressor
  // Every share is then exact, so the level needs no leftover pass.
  function automatic void push_level();
    logic [255:0] beat;
    beat = '0;
    beat[1:0] = 2'd1;
    beat[16:8] = 9'(LEVEL_ORDERS);
    beat[55:32] = 24'(LEVEL_ORDERS * LEVEL_QUANTITY / 2);
    beat[95:64] = 32'(packets_sent);
    offered.push_back(beat);
    offered_last.push_back(1'b0);
    for (int row = 0; row < LEVEL_ORDERS / 8; row++) begin
      for (int k = 0; k < 8; k++) begin
        beat[32*k +: 16] = 16'(LEVEL_QUANTITY);
        beat[32*k + 16 +: 16] = 16'(8 * row + k);
      end
      offered.push_back(beat);
      offered_last.push_back(row == LEVEL_ORDERS / 8 - 1);
    end
    packets_sent++;
  endfunction

  // Move to the next cycle, settling the beats that the last edge took
  task automatic step();
    @(negedge clk);
    cycle++;
    if (in_fire) begin
      packets_accepted += int'(offered_last[0]);
      void'(offered.pop_front());
      void'(offered_last.pop_front());
    end
    if (out_fire) begin
      taken.push_back(out_data_taken);
      taken_cycle.push_back(cycle);
    end
  endtask

  // Offer the head beat and sample both handshakes for the next edge
  task automatic drive();
    in_valid = offered.size() > 0;
    in_data = (offered.size() > 0) ? offered[0] : '0;
    in_fire = in_valid === 1'b1 && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready === 1'b1;
    out_data_taken = out_data;
  endtask

  // Reset the block with the sender idle and out_ready as given
  task automatic reset_block(bit ready);
    rst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = ready;
    in_fire = 1'b0;
    out_fire = 1'b0;
    offered.delete();
    offered_last.delete();
    taken.delete();
    taken_cycle.delete();
    packets_sent = 0;
    packets_accepted = 0;
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    cycle = 0;
  endtask

  // Offer packets back to back with egress stalled until in_ready stays low
  // Returns the packets whose every beat was accepted.
  task automatic stall_count(bit levels, output int accepted);
    int low_cycles;
    low_cycles = 0;
    reset_block(1'b0);
    while (low_cycles < HOLD_CYCLES && cycle < WATCHDOG_CYCLES) begin
      if (offered.size() == 0) begin
        if (levels)
          push_level();
        else
          push_configuration();
      end
      drive();
      low_cycles = (in_ready === 1'b1) ? 0 : low_cycles + 1;
      step();
    end
    accepted = packets_accepted;
    if (low_cycles < HOLD_CYCLES)
      fail($sformatf("in_ready did not stay low for %0d cycles within %0d", HOLD_CYCLES, WATCHDOG_CYCLES));
    $display("port: %s, %s accepted with egress stalled: %0d, in_ready low since cycle %0d", block,
             levels ? "levels of 256 orders" : "configuration packets", accepted, cycle - low_cycles);

    // Release egress and check that every accepted packet is answered in order
    out_ready = 1'b1;
    offered.delete();
    offered_last.delete();
    in_fire = 1'b0;
    cycle = 0;
    while (taken.size() < accepted * (levels ? LEVEL_BEATS : 1) && cycle < WATCHDOG_CYCLES) begin
      drive();
      step();
    end
    repeat (100) begin
      drive();
      step();
    end
    answers_in_order(accepted, levels ? LEVEL_BEATS : 1);
  endtask

  // Check the beats taken against packets 0 to count - 1 of the given length
  function automatic void answers_in_order(int count, int beats);
    if (taken.size() != count * beats) begin
      fail($sformatf("%0d egress beats for %0d packets of %0d beats", taken.size(), count, beats));
      return;
    end
    for (int packet = 0; packet < count; packet++) begin
      if (taken[packet * beats][95:64] !== 32'(packet) || taken[packet * beats][1:0] !== (beats > 1 ? 2'd1 : 2'd2))
        fail($sformatf("egress packet %0d carries tag %0d and kind %0d", packet, taken[packet * beats][95:64],
                       taken[packet * beats][1:0]));
    end
  endfunction

  // Send one level with egress ready and count the cycles of its fill packet
  task automatic packet_cycles(output int cycles);
    reset_block(1'b1);
    push_level();
    while (taken.size() < LEVEL_BEATS && cycle < WATCHDOG_CYCLES) begin
      drive();
      step();
    end
    answers_in_order(1, LEVEL_BEATS);
    cycles = (taken.size() == LEVEL_BEATS) ? taken_cycle[LEVEL_BEATS - 1] - taken_cycle[0] + 1 : -1;
    $display("port: %s, fill packet of %0d beats sent in %0d cycles", block, LEVEL_BEATS, cycles);
    for (int k = 1; k < taken_cycle.size(); k++) begin
      if (taken_cycle[k] - taken_cycle[k - 1] != 1)
        $display("port: %s, beat %0d follows beat %0d by %0d cycles", block, k, k - 1,
                 taken_cycle[k] - taken_cycle[k - 1]);
    end
  endtask

  // Send configuration packets back to back with egress ready and time the answers
  // Returns the cycles between answers when every gap is the same, else -1.
  task automatic answer_cycles(output int cycles);
    int shortest;
    int longest;
    reset_block(1'b1);
    for (int packet = 0; packet < ANSWER_STREAM; packet++)
      push_configuration();
    while (taken.size() < ANSWER_STREAM && cycle < WATCHDOG_CYCLES) begin
      drive();
      step();
    end
    answers_in_order(ANSWER_STREAM, 1);
    shortest = WATCHDOG_CYCLES;
    longest = 0;
    for (int k = 1; k < taken_cycle.size(); k++) begin
      shortest = (taken_cycle[k] - taken_cycle[k - 1] < shortest) ? taken_cycle[k] - taken_cycle[k - 1] : shortest;
      longest = (taken_cycle[k] - taken_cycle[k - 1] > longest) ? taken_cycle[k] - taken_cycle[k - 1] : longest;
    end
    cycles = (shortest == longest) ? longest : -1;
    $display("port: %s, %0d answers, %0d to %0d cycles apart", block, taken.size(), shortest, longest);
  endtask

  initial begin
    int configurations;
    int levels;
    int packet;
    int answer;

    block = "batfish_pra";
    void'($value$plusargs("block=%s", block));
    expect_configurations = -1;
    expect_levels = -1;
    expect_packet_cycles = -1;
    expect_answer_cycles = -1;
    void'($value$plusargs("expect_configurations=%d", expect_configurations));
    void'($value$plusargs("expect_levels=%d", expect_levels));
    void'($value$plusargs("expect_packet_cycles=%d", expect_packet_cycles));
    void'($value$plusargs("expect_answer_cycles=%d", expect_answer_cycles));
    errors = 0;
    md_in_valid = 1'b0;
    md_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    in_data = '0;
    $display("port: %s at %0d lanes", block, dut.LANES);

    // Count the packets accepted with egress stalled
    stall_count(1'b0, configurations);
    stall_count(1'b1, levels);

    // Time egress with out_ready high
    packet_cycles(packet);
    answer_cycles(answer);

    check("configuration packets accepted with egress stalled", configurations, expect_configurations);
    check("levels of 256 orders accepted with egress stalled", levels, expect_levels);
    check("cycles of a 33-beat fill packet", packet, expect_packet_cycles);
    check("cycles between answers to back-to-back configuration packets", answer, expect_answer_cycles);
    $display("port: %s, figures %0d %0d %0d %0d", block, configurations, levels, packet, answer);
    if (errors == 0)
      $display("PORT PASS");
    else
      $display("PORT FAIL");
    $finish;
  end

endmodule
