// batfish-pra four-state reset check
module batfish_pra_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int RESET_DEPTH = 3;
  localparam int TAIL_CYCLES = 160;
  localparam int CLASSES = 16;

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

  real period_ns;
  int edge_count;
  int failures;
  int answers;
  string start_state;
  bit in_fire;
  logic [255:0] offered[$];

  initial begin
    clk = 1'b0;
    period_ns = 0.7758;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void report(string message);
    failures++;
    $error("XCHECK FAIL at edge %0d: %s", edge_count, message);
  endfunction

  // Check the control outputs from the first edge at which reset has acted
  task automatic step();
    @(negedge clk);
    edge_count++;
    if (edge_count <= RESET_DEPTH)
      return;
    if ($isunknown(in_ready))
      report("in_ready is unknown after reset");
    if ($isunknown(out_valid))
      report("out_valid is unknown after reset");
    if ($isunknown(md_out_valid))
      report("md_out_valid is unknown after reset");
    if (md_out_valid === 1'b1 && $isunknown(md_out_data))
      report("md_out_data is unknown while md_out_valid is high");
    if (out_valid === 1'b1) begin
      answers++;
      if ($isunknown(out_data))
        report($sformatf("egress beat %0d has unknown bits: %h", answers, out_data));
      check_answer(out_data);
    end
    if (in_fire)
      void'(offered.pop_front());
    in_valid = (offered.size() > 0);
    in_data = (offered.size() > 0) ? offered[0] : '0;
    in_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    md_in_valid = (edge_count % 3 == 0);
    md_in_data = {16{edge_count[31:0]}};
  endtask

  // Each read-back answer shows the default entry (L = 1, Q = 1, P = 0)
  function automatic void check_answer(logic [255:0] beat);
    logic [3:0] product_class = 4'(answers - 1);
    if (answers > CLASSES)
      return;
    if (beat[1:0] !== 2'd2 || beat[3:2] !== 2'd1 || beat[7:4] !== product_class)
      report($sformatf("read-back answer %0d has kind %b status %b class %h, expected 2, 1, %h", answers,
                       beat[1:0], beat[3:2], beat[7:4], product_class));
    if (beat[31:16] !== 16'd1 || beat[47:32] !== 16'd1 || beat[55:48] !== 8'd0)
      report($sformatf("class %h reads back L=%h Q=%h P=%h, expected the default 1, 1, 0", product_class,
                       beat[31:16], beat[47:32], beat[55:48]));
  endfunction

  initial begin
    logic [255:0] header;
    logic [255:0] records;

    edge_count = 0;
    failures = 0;
    answers = 0;
    in_fire = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    md_in_valid = 1'b0;
    md_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    start_state = "four-state";
    void'($value$plusargs("start=%s", start_state));

    // reset from power-up
    $display("xcheck: start state %s", start_state);
    $display("xcheck: rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES)
      step();
    rst_n = 1'b1;
    repeat (RESET_DEPTH + 1)
      step();

    // read back every class with a rejected write, then a level on class 7
    $display("xcheck: read-back of all %0d classes and a level on the default entry of class 7", CLASSES);
    for (int product_class = 0; product_class < CLASSES; product_class++) begin
      header = '0;
      header[1:0] = 2'd2;
      header[7:4] = 4'(product_class);
      header[31:16] = 16'd500;
      header[95:64] = 32'h0BAD_CA00 + 32'(product_class);
      offered.push_back(header);
    end
    header = '0;
    header[1:0] = 2'd1;
    header[7:4] = 4'd7;
    header[16:8] = 9'd5;
    header[55:32] = 24'd100;
    header[95:64] = 32'h1234_5678;
    offered.push_back(header);
    records = '0;
    for (int k = 0; k < 5; k++) begin
      records[32*k +: 16] = 16'(20 + 10 * k);
      records[32*k + 16 +: 16] = 16'(k + 1);
    end
    offered.push_back(records);
    repeat (TAIL_CYCLES)
      step();

    if (answers != CLASSES + 2)
      report($sformatf("%0d egress beats seen, expected %0d (%0d answers, one fill header, one record beat)",
                       answers, CLASSES + 2, CLASSES));
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
