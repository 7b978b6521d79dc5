// batfish-pra port comparison bench
module batfish_pra_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_DEPTH = 3;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_GAP_MIN = 97;
  localparam int RESET_GAP_MAX = 2000;
  localparam logic [255:0] STATUS_MASK = 256'hC;

  // shared inputs
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [255:0] in_data;
  logic out_ready;
  logic md_in_valid;
  logic [511:0] md_in_data;
  logic scan_en;
  logic [15:0] scan_in;

  // outputs of each version
  logic old_in_ready;
  logic old_out_valid;
  logic [255:0] old_out_data;
  logic old_md_out_valid;
  logic [511:0] old_md_out_data;
  logic [15:0] old_scan_out;
  logic new_in_ready;
  logic new_out_valid;
  logic [255:0] new_out_data;
  logic new_md_out_valid;
  logic [511:0] new_md_out_data;
  logic [15:0] new_scan_out;

  old_batfish_pra old_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(old_in_ready),
    .in_data(in_data),
    .out_valid(old_out_valid),
    .out_ready(out_ready),
    .out_data(old_out_data),
    .md_in_valid(md_in_valid),
    .md_in_data(md_in_data),
    .md_out_valid(old_md_out_valid),
    .md_out_data(old_md_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(old_scan_out)
  );

  new_batfish_pra new_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(new_in_ready),
    .in_data(in_data),
    .out_valid(new_out_valid),
    .out_ready(out_ready),
    .out_data(new_out_data),
    .md_in_valid(md_in_valid),
    .md_in_data(md_in_data),
    .md_out_valid(new_md_out_valid),
    .md_out_data(new_md_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(new_scan_out)
  );

  // run settings
  real period_ns;
  int cycles;
  int progress_every;
  int report_limit;
  bit allow_zero_aggressor;
  bit window_data_undefined;
  bit idle_data_undefined;
  string old_name;
  string new_name;

  // counts
  int cycle;
  int differences;
  int resets;
  int levels;
  int rejected_levels;
  int zero_aggressor_headers;
  int zero_aggressor_rejected;
  int zero_aggressor_zero_total;
  int zero_aggressor_held;
  int configurations;
  int unknown_kinds;
  int stalled_cycles;
  int window_cycles;
  int window_data_differences;
  int idle_data_differences;

  // stimulus state
  logic [255:0] offered[$];
  bit in_fire;
  int reset_gap;
  int reset_left;
  int reset_age;
  int ready_percent;
  int ready_phase;
  logic [3:0] sampled_rst_n;

  // egress framing, followed on the old version's stream
  int records_left;

  // last beat of the new version, which holds it from release 1.2 on
  logic [255:0] new_last_beat;
  bit new_last_valid;
  int held_cycles;

  initial begin
    clk = 1'b0;
    period_ns = 0.7758;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Record rst_n as each edge samples it
  always @(posedge clk)
    sampled_rst_n <= {sampled_rst_n[2:0], rst_n};

  function automatic bit zero_aggressor_level(logic [255:0] word);
    return word[1:0] === 2'd1 && word[16:8] >= 9'd1 && word[16:8] <= 9'd256 && word[55:32] === 24'd0;
  endfunction

  function automatic void report(string port, logic [511:0] old_value, logic [511:0] new_value, string note);
    differences++;
    if (differences <= report_limit)
      $error("compare: cycle %0d, %s differs%s\n  %s %h\n  %s %h\n  xor %h", cycle, port, note, old_name,
             old_value, new_name, new_value, old_value ^ new_value);
    else if (differences == report_limit + 1)
      $display("compare: further differences are counted only");
  endfunction

  // Compare one control port in every cycle
  task automatic compare_control(string port, logic [15:0] old_value, logic [15:0] new_value);
    if (old_value !== new_value)
      report(port, 512'(old_value), 512'(new_value), "");
  endtask

  // Compare the egress beat, allowing the zero-aggressor status alone
  task automatic compare_out_data(bit in_window);
    bit same;
    bit header;
    bit allowed;

    header = old_out_valid === 1'b1 && records_left == 0;
    same = old_out_data === new_out_data;
    allowed = allow_zero_aggressor && (old_out_data & ~STATUS_MASK) === (new_out_data & ~STATUS_MASK) &&
      zero_aggressor_level(old_out_data) && old_out_data[3:2] === 2'd0 && new_out_data[3:2] === 2'd3;

    if (old_out_valid === 1'b1 && header && zero_aggressor_level(old_out_data)) begin
      if (allow_zero_aggressor && (old_out_data[3:2] !== 2'd0 || new_out_data[3:2] !== 2'd3))
        report("out_data", 512'(old_out_data), 512'(new_out_data),
               $sformatf(", zero-aggressor header gives status %0d and %0d, expected 0 and 3",
                         old_out_data[3:2], new_out_data[3:2]));
      else if (allow_zero_aggressor && !allowed)
        report("out_data", 512'(old_out_data), 512'(new_out_data), ", zero-aggressor header outside bits 3:2");
      else if (!allow_zero_aggressor && !same)
        report("out_data", 512'(old_out_data), 512'(new_out_data), ", zero-aggressor header");
      return;
    end

    if (same)
      return;
    if (in_window && window_data_undefined) begin
      if (window_data_differences++ == 0)
        $display("compare: cycle %0d, out_data differs in the reset window, counted as undefined data", cycle);
      return;
    end
    if (allowed && old_out_valid !== 1'b1) begin
      zero_aggressor_held++;
      return;
    end
    if (idle_data_undefined && old_out_valid !== 1'b1 && new_out_valid !== 1'b1) begin
      if (idle_data_differences++ == 0)
        $display("compare: cycle %0d, out_data differs with out_valid low, counted as undefined data", cycle);
      return;
    end
    report("out_data", 512'(old_out_data), 512'(new_out_data),
           old_out_valid === 1'b1 ? (header ? ", header beat" : ", record beat") : ", out_valid low");
  endtask

  // Compare every port after an edge
  task automatic compare_ports();
    bit in_window;

    in_window = sampled_rst_n[RESET_DEPTH] === 1'b0;
    if (in_window)
      window_cycles++;

    // Hold both versions to the window's low controls
    if (in_window && cycle > RESET_DEPTH + 1 &&
        {old_in_ready, old_out_valid, old_md_out_valid, new_in_ready, new_out_valid, new_md_out_valid} !== '0) begin
      differences++;
      $error("compare: cycle %0d, a control output is not low in the reset window", cycle);
    end
    compare_control("in_ready", 16'(old_in_ready), 16'(new_in_ready));
    compare_control("out_valid", 16'(old_out_valid), 16'(new_out_valid));
    compare_control("md_out_valid", 16'(old_md_out_valid), 16'(new_md_out_valid));
    compare_control("scan_out", old_scan_out, new_scan_out);
    compare_out_data(in_window);

    // Check that the new version holds its last beat outside the window
    if (in_window) begin
      new_last_valid = 1'b0;
    end else if (new_out_valid !== 1'b1 && new_last_valid) begin
      held_cycles++;
      if (new_out_data !== new_last_beat)
        report("out_data", 512'(new_last_beat), 512'(new_out_data), ", new version does not hold its last beat");
    end
    if (old_md_out_data !== new_md_out_data) begin
      if (in_window && window_data_undefined) begin
        if (window_data_differences++ == 0)
          $display("compare: cycle %0d, md_out_data differs in the reset window, counted as undefined data", cycle);
      end else
        report("md_out_data", old_md_out_data, new_md_out_data, "");
    end
    if (in_window)
      records_left = 0;
  endtask

  // Follow the egress framing as beats are taken
  function automatic void take_beat(logic [255:0] beat);
    if (records_left > 0) begin
      records_left--;
      return;
    end
    case (beat[1:0])
      2'd1: begin
        levels++;
        if (beat[16:8] >= 9'd1 && beat[16:8] <= 9'd256) begin
          records_left = (int'(beat[16:8]) + 7) / 8;
          if (beat[55:32] === 24'd0)
            zero_aggressor_headers++;
          if (beat[55:32] === 24'd0 && beat[143:120] === 24'd0)
            zero_aggressor_zero_total++;
        end else begin
          rejected_levels++;
          if (beat[55:32] === 24'd0)
            zero_aggressor_rejected++;
        end
      end
      2'd2: configurations++;
      default: unknown_kinds++;
    endcase
  endfunction

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Build a level packet, with many zero aggressors and rejected counts
  task automatic push_level();
    logic [255:0] header;
    logic [255:0] records[$];
    logic [255:0] beat;
    logic [15:0] quantity;
    int count;
    int total;
    int style;
    int aggressor;
    int choice;

    choice = $urandom_range(99);
    if (choice < 25)
      count = $urandom_range(8, 1);
    else if (choice < 55)
      count = $urandom_range(64, 9);
    else if (choice < 70)
      count = $urandom_range(255, 65);
    else if (choice < 80)
      count = 256;
    else if (choice < 88)
      count = 0;
    else
      count = $urandom_range(511, 257);

    // records, one quantity style for the level
    style = $urandom_range(9);
    total = 0;
    if (count >= 1 && count <= 256) begin
      for (int row = 0; row < (count + 7) / 8; row++) begin
        beat = random_beat();
        for (int k = 0; k < 8; k++) begin
          case (style)
            0: quantity = 16'd0;
            1, 2: quantity = 16'($urandom_range(8));
            3, 4: quantity = ($urandom_range(3) == 0) ? 16'd0 : 16'($urandom_range(300));
            default: quantity = 16'($urandom);
          endcase
          beat[32*k +: 16] = quantity;
          if (8 * row + k < count)
            total += int'(quantity);
        end
        records.push_back(beat);
      end
    end

    // aggressor, zero in over a third of the levels
    choice = $urandom_range(99);
    if (choice < 38)
      aggressor = 0;
    else if (choice < 50)
      aggressor = $urandom_range(16, 1);
    else if (choice < 60)
      aggressor = total;
    else if (choice < 70)
      aggressor = (total > 0) ? total - 1 : 1;
    else if (choice < 90)
      aggressor = $urandom_range(total + 1, 1);
    else
      aggressor = $urandom_range(24'hFF_FFFF, 1);

    // header with random reserved bits, then the records
    header = random_beat();
    header[1:0] = 2'd1;
    header[16:8] = 9'(count);
    header[55:32] = 24'(aggressor);
    offered.push_back(header);
    foreach (records[row])
      offered.push_back(records[row]);
  endtask

  // Build a configuration packet, some of them rejected
  task automatic push_configuration();
    logic [255:0] header;
    header = random_beat();
    header[1:0] = 2'd2;
    header[31:16] = ($urandom_range(3) == 0) ? 16'($urandom) : 16'($urandom_range(64));
    header[47:32] = ($urandom_range(7) == 0) ? 16'd0 : 16'($urandom_range(40, 1));
    header[55:48] = ($urandom_range(7) == 0) ? 8'($urandom_range(255, 129)) : 8'($urandom_range(128));
    offered.push_back(header);
  endtask

  // Offer the next packet
  task automatic push_packet();
    logic [255:0] header;
    int choice;
    choice = $urandom_range(99);
    if (choice < 70) begin
      push_level();
    end else if (choice < 88) begin
      push_configuration();
    end else begin
      header = random_beat();
      header[1:0] = ($urandom_range(1) == 0) ? 2'd0 : 2'd3;
      offered.push_back(header);
    end
  endtask

  // Drive the inputs for the next edge
  task automatic drive_inputs();
    if (in_fire && offered.size() > 0)
      void'(offered.pop_front());

    // reset schedule
    if (reset_left > 0) begin
      reset_left--;
      reset_age++;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_gap = $urandom_range(RESET_GAP_MAX, RESET_GAP_MIN);
      end
    end else if (--reset_gap == 0) begin
      rst_n = 1'b0;
      resets++;
      reset_age = 0;
      reset_left = ($urandom_range(1) == 0) ? RESET_CYCLES : $urandom_range(3 * RESET_CYCLES, RESET_CYCLES + 1);
      offered.delete();
    end

    // ingress beat, held until taken, and noise inside the reset window
    if (rst_n === 1'b0) begin
      in_valid = reset_age > RESET_DEPTH && $urandom_range(1) == 0;
      in_data = random_beat();
    end else begin
      if (offered.size() == 0 && $urandom_range(9) != 0)
        push_packet();
      if (!(in_valid === 1'b1 && !in_fire) || offered.size() == 0)
        in_valid = offered.size() > 0 && $urandom_range(99) < 85;
      in_data = (offered.size() > 0) ? offered[0] : random_beat();
    end
    in_fire = in_valid === 1'b1 && old_in_ready === 1'b1;

    // egress backpressure in phases
    if (--ready_phase <= 0) begin
      ready_phase = $urandom_range(500, 20);
      case ($urandom_range(3))
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        default: ready_percent = 3;
      endcase
    end
    out_ready = $urandom_range(99) < ready_percent;
    if (old_out_valid === 1'b1 && out_ready !== 1'b1)
      stalled_cycles++;
    if (old_out_valid === 1'b1 && out_ready === 1'b1)
      take_beat(old_out_data);
    if (new_out_valid === 1'b1 && out_ready === 1'b1) begin
      new_last_beat = new_out_data;
      new_last_valid = 1'b1;
    end

    // market-data bus
    md_in_valid = $urandom_range(1);
    md_in_data = {random_beat(), random_beat()};
    scan_in = 16'($urandom);
  endtask

  function automatic void progress(string label);
    $display("%s%s%s%s", $sformatf("compare: %s cycle %0d, resets %0d, levels %0d (%0d rejected), ", label, cycle,
                                 resets, levels, rejected_levels),
             $sformatf("zero-aggressor headers %0d (%0d rejected, %0d with T = 0, %0d held cycles), ",
                       zero_aggressor_headers, zero_aggressor_rejected, zero_aggressor_zero_total, zero_aggressor_held),
             $sformatf("configurations %0d, unknown kinds %0d, stalled %0d, window cycles %0d (%0d undefined data), ",
                       configurations, unknown_kinds, stalled_cycles, window_cycles, window_data_differences),
             $sformatf("idle out_data differences %0d, hold checks %0d, differences %0d", idle_data_differences,
                       held_cycles, differences));
  endfunction

  initial begin
    cycles = 20000;
    progress_every = 5000;
    report_limit = 20;
    void'($value$plusargs("report_limit=%d", report_limit));
    old_name = "old";
    new_name = "new";
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("progress=%d", progress_every));
    void'($value$plusargs("old=%s", old_name));
    void'($value$plusargs("new=%s", new_name));
    allow_zero_aggressor = $test$plusargs("allow_zero_aggressor");
    window_data_undefined = $test$plusargs("window_data_undefined");
    idle_data_undefined = $test$plusargs("idle_data_undefined");

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    md_in_valid = 1'b0;
    md_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    in_fire = 1'b0;
    sampled_rst_n = '0;
    reset_left = RESET_CYCLES;
    reset_age = RESET_DEPTH;
    reset_gap = 0;
    ready_percent = 100;
    ready_phase = 0;
    records_left = 0;
    new_last_valid = 1'b0;
    $display("compare: %s against %s, %0d cycles, %s", old_name, new_name, cycles,
             $sformatf("zero-aggressor status %s, data in the reset window %s, out_data with out_valid low %s",
                       allow_zero_aggressor ? "allowed" : "compared",
                       window_data_undefined ? "not compared" : "compared",
                       idle_data_undefined ? "not compared" : "compared"));

    // Compare after each edge, then drive the next inputs
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      compare_ports();
      drive_inputs();
      if (cycle % progress_every == 0)
        progress("at");
    end
    progress("end,");

    // Fail a run that never met the cases it is meant to compare
    if (levels == 0 || rejected_levels == 0 || zero_aggressor_headers == 0 || zero_aggressor_rejected == 0 ||
        zero_aggressor_zero_total == 0 || configurations == 0 || unknown_kinds == 0 || resets == 0 ||
        stalled_cycles == 0 || held_cycles == 0) begin
      $error("compare: the run met too few cases to count");
      differences++;
    end
    if (differences == 0) begin
      $display("COMPARE PASS");
    end else begin
      $error("compare: %0d differences", differences);
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
