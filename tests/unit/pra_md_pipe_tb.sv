// Market-data pipe testbench
module pra_md_pipe_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pra_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            in_valid = 1'b0;
  logic [MD_W-1:0] in_data = '0;
  logic            out_valid;
  logic [MD_W-1:0] out_data;

  pra_md_pipe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #388 clk = ~clk;

  // Inputs as sampled at the last three edges
  logic            valid_seen [3];
  logic [MD_W-1:0] data_seen [3];
  logic            reset_seen [3];
  logic [MD_W-1:0] previous_out;
  int              errors = 0;
  int              beats = 0;
  int              checked_cycles = 0;

  always @(posedge clk) begin
    valid_seen[2] <= valid_seen[1];
    valid_seen[1] <= in_valid;
    data_seen[2] <= data_seen[1];
    data_seen[1] <= in_data;
    reset_seen[2] <= reset_seen[1];
    reset_seen[1] <= ~rst_n;
  end

  // Check each cycle once the pipe has been out of reset for two edges
  always @(negedge clk) begin
    if (rst_n && !reset_seen[1] && !reset_seen[2]) begin
      checked_cycles++;
      if (out_valid !== valid_seen[2]) begin
        $display("ERROR %0t: md_out_valid %b, expected %b", $time, out_valid, valid_seen[2]);
        errors++;
      end
      if (out_valid && out_data !== data_seen[2]) begin
        $display("ERROR %0t: beat data differs from the input two cycles before", $time);
        errors++;
      end
      if (!out_valid && out_data !== previous_out) begin
        $display("ERROR %0t: data changed while valid is low", $time);
        errors++;
      end
    end
    if (!rst_n && out_valid !== 1'b0 && reset_seen[1]) begin
      $display("ERROR %0t: md_out_valid high in reset", $time);
      errors++;
    end
    previous_out = out_data;
  end

  task automatic drive(input bit valid);
    @(negedge clk);
    in_valid = valid;
    in_data = {16{$urandom()}};
    if (valid) begin
      beats++;
    end
  endtask

  initial begin
    $display("pra_md_pipe_tb: reset");
    repeat (4) drive($urandom());
    drive(1'b0);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      $display("ERROR: md_out_valid high after reset");
      errors++;
    end

    $display("pra_md_pipe_tb: single beat then idle");
    drive(1'b1);
    repeat (6) drive(1'b0);

    $display("pra_md_pipe_tb: bursts and gaps");
    repeat (40) drive(1'b1);
    for (int k = 0; k < 400; k++) begin
      drive($urandom() % 3 != 0);
    end
    repeat (5) drive(1'b0);

    $display("pra_md_pipe_tb: reset in mid-traffic");
    repeat (5) drive(1'b1);
    rst_n = 1'b0;
    repeat (6) drive(1'b1);
    rst_n = 1'b1;
    for (int k = 0; k < 50; k++) begin
      drive($urandom() % 2);
    end
    repeat (4) drive(1'b0);

    $display("pra_md_pipe_tb: %0d beats, %0d cycles checked", beats, checked_cycles);
    if (errors == 0) begin
      $display("PASS pra_md_pipe_tb");
    end else begin
      $display("FAIL pra_md_pipe_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
