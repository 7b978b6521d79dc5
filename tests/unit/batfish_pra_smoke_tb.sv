// batfish_pra smoke testbench
`timescale 1ns / 1ps

module batfish_pra_smoke_tb;

  localparam real PERIOD_NS = 0.7758;
  localparam int SUSTAINED_LEVELS = 24;
  localparam int WARM_UP_LEVELS = 4;
  localparam int LEVEL_CYCLES_GOAL = 104;
  localparam longint WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic md_in_valid = 1'b0;
  logic [511:0] md_in_data = '0;
  logic md_out_valid;
  logic [511:0] md_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  batfish_pra dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .md_in_valid  (md_in_valid),
    .md_in_data   (md_in_data),
    .md_out_valid (md_out_valid),
    .md_out_data  (md_out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // stimulus and expected beats
  logic [255:0] send_queue [$];
  logic [255:0] expect_queue [$];
  bit expect_header [$];

  // class table of the model
  int class_min_lot [16];
  int class_quantum [16];
  int class_fraction [16];

  longint cycle = 0;
  int errors = 0;
  int beats_checked = 0;
  int levels_modelled = 0;
  bit backpressure = 1'b0;
  bit md_random = 1'b1;
  bit md_check = 1'b0;

  longint header_cycles [$];
  bit measuring = 1'b0;
  bit ignore_output = 1'b0;
  bit corrupt = $test$plusargs("corrupt");
  bit in_window = 1'b0;

  // Model the allocation rule of one level
  task automatic model_level(input int count, input int aggressor, input int min_lot, input int quantum,
                             input int fraction, input int quantity [256],
                             output int fill [256], output int total, output int passes,
                             output int grant, output int position, output int present);
    longint rem_aggressor;
    longint rem_total;
    longint residue;
    longint share;
    longint room;
    longint give;
    longint rounds;
    int top;
    int open;
    total = 0;
    for (int i = 0; i < count; i++) total += quantity[i];
    passes = 0;
    grant = 0;
    position = 0;
    present = 0;
    if (aggressor >= total) begin
      for (int i = 0; i < count; i++) fill[i] = quantity[i];
      return;
    end
    top = -1;
    for (int i = count - 1; i >= 0; i--) begin
      if (quantity[i] >= min_lot) top = i;
    end
    if (top >= 0 && fraction != 0) begin
      present = 1;
      position = top;
      grant = int'((longint'(aggressor) * fraction) / 128);
      if (grant > quantity[top]) grant = quantity[top];
    end
    rem_aggressor = aggressor - grant;
    rem_total = total - grant;
    residue = rem_aggressor;
    for (int i = 0; i < count; i++) begin
      room = quantity[i] - ((present != 0 && i == top) ? grant : 0);
      share = (rem_aggressor * room) / rem_total;
      if (share < min_lot) share = 0;
      residue -= share;
      fill[i] = int'(share) + ((present != 0 && i == top) ? grant : 0);
    end
    while (residue > 0) begin
      open = 0;
      for (int i = 0; i < count; i++) begin
        if (fill[i] < quantity[i]) open++;
      end
      rounds = 1;
      if (residue >= 2 * longint'(open) * quantum) rounds = residue / (longint'(open) * quantum);
      for (int i = 0; i < count; i++) begin
        room = quantity[i] - fill[i];
        give = rounds * quantum;
        if (give > room) give = room;
        if (give > residue) give = residue;
        fill[i] += int'(give);
        residue -= give;
      end
      passes++;
    end
  endtask

  // Queue a level packet and its expected fill packet
  task automatic add_level(input int level_class, input int count_field, input int aggressor,
                           input int quantity [256], input int slot [256], input int tag,
                           input int expected_passes);
    logic [255:0] beat;
    int fill [256];
    int total;
    int passes;
    int grant;
    int position;
    int present;
    int filled;
    bit accepted;
    accepted = count_field >= 1 && count_field <= 256;
    beat = '0;
    beat[1:0] = 2'd1;
    beat[7:4] = 4'(level_class);
    beat[16:8] = 9'(count_field);
    beat[55:32] = 24'(aggressor);
    beat[95:64] = 32'(tag);
    beat[255:200] = {$urandom, $urandom};
    send_queue.push_back(beat);
    if (accepted) begin
      for (int b = 0; b < (count_field + 7) / 8; b++) begin
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int k = 0; k < 8; k++) begin
          if (8 * b + k < count_field) begin
            beat[32*k +: 32] = {16'(slot[8*b+k]), 16'(quantity[8*b+k])};
          end
        end
        send_queue.push_back(beat);
      end
    end
    beat = '0;
    beat[1:0] = 2'd1;
    beat[3:2] = accepted ? 2'd0 : 2'd1;
    beat[7:4] = 4'(level_class);
    beat[16:8] = 9'(count_field);
    beat[55:32] = 24'(aggressor);
    beat[95:64] = 32'(tag);
    if (accepted) begin
      model_level(count_field, aggressor, class_min_lot[level_class], class_quantum[level_class],
                  class_fraction[level_class], quantity, fill, total, passes, grant, position, present);
      filled = 0;
      for (int i = 0; i < count_field; i++) filled += fill[i];
      if (expected_passes >= 0 && passes != expected_passes) begin
        $error("level tag %0d needs %0d leftover passes, not %0d", tag, passes, expected_passes);
        errors++;
      end
      beat[119:96] = 24'(filled);
      beat[143:120] = 24'(total);
      beat[159:144] = 16'(passes);
      beat[175:160] = 16'(grant);
      beat[183:176] = 8'(position);
      beat[184] = 1'(present);
    end
    expect_queue.push_back(beat);
    expect_header.push_back(accepted);
    if (accepted) begin
      for (int b = 0; b < (count_field + 7) / 8; b++) begin
        beat = '0;
        for (int k = 0; k < 8; k++) begin
          if (8 * b + k < count_field) begin
            beat[32*k +: 32] = {16'(slot[8*b+k]), 16'(fill[8*b+k])};
          end
        end
        expect_queue.push_back(beat);
        expect_header.push_back(1'b0);
      end
    end
    levels_modelled++;
  endtask

  // Queue a configuration packet and its answer
  task automatic add_config(input int config_class, input int min_lot, input int quantum,
                            input int fraction, input int tag);
    logic [255:0] beat;
    bit ok;
    ok = fraction <= 128 && quantum != 0;
    beat = '0;
    beat[1:0] = 2'd2;
    beat[7:4] = 4'(config_class);
    beat[31:16] = 16'(min_lot);
    beat[47:32] = 16'(quantum);
    beat[55:48] = 8'(fraction);
    beat[95:64] = 32'(tag);
    beat[255:128] = {$urandom, $urandom, $urandom, $urandom};
    send_queue.push_back(beat);
    if (ok) begin
      class_min_lot[config_class] = min_lot;
      class_quantum[config_class] = quantum;
      class_fraction[config_class] = fraction;
    end
    beat = '0;
    beat[1:0] = 2'd2;
    beat[3:2] = ok ? 2'd0 : 2'd1;
    beat[7:4] = 4'(config_class);
    beat[31:16] = 16'(class_min_lot[config_class]);
    beat[47:32] = 16'(class_quantum[config_class]);
    beat[55:48] = 8'(class_fraction[config_class]);
    beat[95:64] = 32'(tag);
    expect_queue.push_back(beat);
    expect_header.push_back(1'b0);
  endtask

  // Queue a header of unknown kind and its answer
  task automatic add_unknown(input int kind, input int unknown_class, input int tag);
    logic [255:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[1:0] = 2'(kind);
    beat[7:4] = 4'(unknown_class);
    beat[95:64] = 32'(tag);
    send_queue.push_back(beat);
    beat = '0;
    beat[1:0] = 2'(kind);
    beat[3:2] = 2'd2;
    beat[7:4] = 4'(unknown_class);
    beat[95:64] = 32'(tag);
    expect_queue.push_back(beat);
    expect_header.push_back(1'b0);
  endtask

  // Queue a random level
  task automatic add_random_level(input int level_class, input int count, input int max_quantity,
                                  input int aggressor_percent, input int tag);
    int quantity [256];
    int slot [256];
    longint total;
    total = 0;
    for (int i = 0; i < 256; i++) begin
      quantity[i] = (i < count) ? int'($urandom_range(max_quantity, 0)) : 0;
      slot[i] = int'($urandom_range(65535, 0));
      total += quantity[i];
    end
    add_level(level_class, count, int'(total * aggressor_percent / 100), quantity, slot, tag, -1);
  endtask

  // Drive the book stream from the queue
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      void'(send_queue.pop_front());
    end
    if (send_queue.size() != 0 && rst_n) begin
      in_valid <= 1'b1;
      in_data <= send_queue[0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Check the fill stream against the model
  always @(posedge clk) begin
    if (out_valid && out_ready && !ignore_output) begin
      if (expect_queue.size() == 0) begin
        $error("unexpected beat %h", out_data);
        errors++;
      end else begin
        if (corrupt && beats_checked == 10) expect_queue[0][100] = ~expect_queue[0][100];
        if (out_data !== expect_queue[0]) begin
          $error("beat %0d: got %h expected %h", beats_checked, out_data, expect_queue[0]);
          errors++;
        end
        if (expect_header[0] && measuring) begin
          header_cycles.push_back(cycle);
        end
        void'(expect_queue.pop_front());
        void'(expect_header.pop_front());
        beats_checked++;
      end
    end
    out_ready <= backpressure ? 1'($urandom_range(1, 0)) : 1'b1;
  end

  // Drive and check the market-data bus
  logic md_valid_history [2];
  logic [511:0] md_data_history [2];
  int md_beats = 0;

  always @(posedge clk) begin
    if (md_check) begin
      if (md_out_valid !== md_valid_history[1] || (md_out_valid && md_out_data !== md_data_history[1])) begin
        $error("market data: got %b expected %b", md_out_valid, md_valid_history[1]);
        errors++;
      end
      if (md_out_valid) md_beats++;
    end
    md_valid_history[1] <= md_valid_history[0];
    md_data_history[1] <= md_data_history[0];
    md_valid_history[0] <= md_in_valid && rst_n;
    md_data_history[0] <= md_in_data;
    md_in_valid <= md_random ? 1'($urandom_range(1, 0)) : 1'b0;
    md_in_data <= {16{$urandom}};
  end

  // Wait until every expected beat has come out
  task automatic drain(input string phase);
    longint start;
    start = cycle;
    while (expect_queue.size() != 0 || send_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG_CYCLES) begin
        $error("watchdog in phase %s: %0d beats still expected", phase, expect_queue.size());
        errors++;
        $finish;
      end
    end
    repeat (20) @(posedge clk);
    $display("phase %s done at cycle %0d, %0d beats checked, %0d errors", phase, cycle, beats_checked, errors);
  endtask

  // Check the outputs stay low inside the reset window
  always @(negedge clk) begin
    if (in_window && (in_ready || out_valid || md_out_valid)) begin
      $error("reset window: in_ready %b out_valid %b md_out_valid %b", in_ready, out_valid, md_out_valid);
      errors++;
    end
  end

  // Pulse rst_n for 16 cycles and check the window edges
  // rst_n moves at a falling edge, so the next rising edge is the first to see it.
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    ignore_output = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    in_window = 1'b1;
    send_queue.delete();
    expect_queue.delete();
    expect_header.delete();
    for (int c = 0; c < 16; c++) begin
      class_min_lot[c] = 1;
      class_quantum[c] = 1;
      class_fraction[c] = 0;
    end
    repeat (13) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (in_ready) begin
      $error("in_ready high after edge e1 + 2");
      errors++;
    end
    in_window = 1'b0;
    ignore_output = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (!in_ready) begin
      $error("in_ready low after edge e1 + 3");
      errors++;
    end
  endtask

  initial begin
    int quantity [256];
    int slot [256];
    longint total;
    real mean;

    for (int c = 0; c < 16; c++) begin
      class_min_lot[c] = 1;
      class_quantum[c] = 1;
      class_fraction[c] = 0;
    end

    // Reset for 16 cycles
    $display("reset");
    pulse_reset();
    repeat (2) @(posedge clk);
    md_check <= 1'b1;

    // Run a level on an unwritten class
    $display("phase defaults");
    add_random_level(5, 20, 1000, 60, 100);
    drain("defaults");

    // Write a class, then run levels with a top order
    $display("phase config");
    add_config(3, 10, 5, 32, 200);
    add_random_level(3, 37, 500, 40, 201);
    add_random_level(3, 256, 65535, 70, 202);
    add_random_level(3, 1, 100, 50, 203);
    add_random_level(3, 8, 100, 150, 204);
    add_random_level(3, 9, 100, 0, 205);
    add_config(3, 0, 7, 128, 206);
    add_random_level(3, 64, 3000, 30, 207);
    drain("config");

    // Send malformed packets between levels
    $display("phase malformed");
    add_random_level(0, 0, 100, 50, 300);
    add_random_level(4, 12, 100, 50, 301);
    add_random_level(4, 300, 100, 50, 302);
    add_unknown(0, 6, 303);
    add_unknown(3, 7, 304);
    add_config(4, 5, 5, 200, 305);
    add_config(4, 5, 0, 20, 306);
    add_random_level(4, 17, 100, 50, 307);
    drain("malformed");

    // Run the multi-round worst case
    $display("phase rounds");
    add_config(9, 65535, 1, 0, 400);
    total = 0;
    for (int i = 0; i < 256; i++) begin
      quantity[i] = 65535;
      slot[i] = i;
      total += 65535;
    end
    add_level(9, 256, int'(total - 1), quantity, slot, 401, 2);
    add_level(9, 1, 65534, quantity, slot, 402, 1);
    drain("rounds");

    // Mix levels, answers and egress back-pressure
    $display("phase back-pressure");
    backpressure = 1'b1;
    for (int n = 0; n < 12; n++) begin
      add_random_level(n % 4, int'($urandom_range(256, 1)), int'($urandom_range(65535, 1)),
                       int'($urandom_range(110, 0)), 500 + n);
      if (n % 3 == 0) add_config(n % 4, int'($urandom_range(50, 0)), int'($urandom_range(20, 1)),
                                 int'($urandom_range(128, 0)), 600 + n);
    end
    drain("back-pressure");
    backpressure = 1'b0;

    // Reset in mid-traffic and run a level right after
    $display("phase reset");
    add_config(2, 3, 4, 64, 650);
    for (int n = 0; n < 4; n++) add_random_level(2, 256, 40000, 60, 651 + n);
    repeat (150) @(posedge clk);
    md_check <= 1'b0;
    pulse_reset();
    add_random_level(2, 40, 1000, 60, 660);
    repeat (3) @(posedge clk);
    md_check <= 1'b1;
    drain("reset");

    // Stream full levels that each need one leftover pass
    $display("phase sustained");
    add_config(1, 1, 1, 0, 700);
    drain("sustained set-up");
    measuring = 1'b1;
    for (int n = 0; n < SUSTAINED_LEVELS; n++) begin
      total = 0;
      for (int i = 0; i < 256; i++) begin
        quantity[i] = int'($urandom_range(60000, 1000));
        slot[i] = int'($urandom_range(65535, 0));
        total += quantity[i];
      end
      add_level(1, 256, int'(total / 2 + 1), quantity, slot, 800 + n, 1);
    end
    drain("sustained");
    measuring = 1'b0;

    if (header_cycles.size() != SUSTAINED_LEVELS) begin
      $error("sustained: %0d level headers seen, %0d sent", header_cycles.size(), SUSTAINED_LEVELS);
      errors++;
    end else begin
      mean = real'(header_cycles[SUSTAINED_LEVELS-1] - header_cycles[WARM_UP_LEVELS])
           / real'(SUSTAINED_LEVELS - 1 - WARM_UP_LEVELS);
      $display("FIGURE level_cycles %0d", int'(mean + 0.5));
      for (int n = WARM_UP_LEVELS + 1; n < SUSTAINED_LEVELS; n++) begin
        $display("  level %0d header at cycle %0d, %0d after the one before", n, header_cycles[n],
                 header_cycles[n] - header_cycles[n-1]);
      end
      if (mean > real'(LEVEL_CYCLES_GOAL)) begin
        $error("sustained: %0.1f cycles per level, goal %0d", mean, LEVEL_CYCLES_GOAL);
        errors++;
      end
    end

    if (md_beats == 0) begin
      $error("no market-data beat checked");
      errors++;
    end
    $display("%0d beats checked, %0d market-data beats, %0d levels modelled", beats_checked, md_beats, levels_modelled);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * 400000);
    $error("watchdog: run did not finish");
    $finish;
  end

endmodule
