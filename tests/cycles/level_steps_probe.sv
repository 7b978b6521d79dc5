// Level step probe
module level_steps_probe;

  localparam int LEVEL = 20;

  int cycle;
  int start;
  int captures;

  // Name the sequencer of the bench's engine
  `define SEQ batfish_pra_tb.dut.u_sequencer

  // Print the cycle of each step of one level, counted from its capture
  always @(posedge batfish_pra_tb.dut.clk) begin
    cycle <= cycle + 1;
    if (`SEQ.level_capture) begin
      captures <= captures + 1;
      if (captures == LEVEL) begin
        start <= cycle;
      end
      if (captures == LEVEL + 1) begin
        $display("level steps: next capture %0d", cycle - start);
        $display("LEVEL STEPS DONE");
      end
    end
    if (captures == LEVEL + 1 && cycle > start) begin
      if (`SEQ.issue_read) begin
        $display("level steps: %s row %0d read at %0d", `SEQ.allocating ? "allocation" : "leftover",
          `SEQ.issue_row, cycle - start);
      end
      if (`SEQ.write_valid) begin
        $display("level steps: row %0d written at %0d", `SEQ.write_row, cycle - start);
      end
      if (`SEQ.sums_done) begin
        $display("level steps: sums done at %0d", cycle - start);
      end
      if (`SEQ.pass_state == `SEQ.PASS_MEASURE) begin
        $display("level steps: measure at %0d", cycle - start);
      end
      if (`SEQ.pass_state == `SEQ.PASS_ROUNDS) begin
        $display("level steps: rounds at %0d", cycle - start);
      end
      if (`SEQ.residue_start) begin
        $display("level steps: residue start at %0d", cycle - start);
      end
      if (`SEQ.pass_state == `SEQ.PASS_READY && `SEQ.row_ready) begin
        $display("level steps: residue ready at %0d", cycle - start);
      end
    end
  end

  initial begin
    cycle = 0;
    captures = 0;
    start = 0;
  end

endmodule
