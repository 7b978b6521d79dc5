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
  logic out_ready;
  logic md_in_valid;
  logic [511:0] md_in_data;
  logic scan_en;
  logic [15:0] scan_in;

  // ingress of each version, the same beats in strict mode
  logic old_in_valid;
  logic [255:0] old_in_data;
  logic new_in_valid;
  logic [255:0] new_in_data;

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
    .in_valid(old_in_valid),
    .in_ready(old_in_ready),
    .in_data(old_in_data),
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
    .in_valid(new_in_valid),
    .in_ready(new_in_ready),
    .in_data(new_in_data),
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
  bit stream;
  int drain_limit;
  string old_name;
  string new_name;

  // counts
  int cycle;
  int differences;
  int reported[string];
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
  int stream_beats;
  int stream_tail_beats;
  int stream_tail_most;
  int in_ready_differences;
  int drains;

  // ring of the old version against the depth of the new one, in stream mode
  // Apart from the ring the versions run alike cycle for cycle, so they fall
  // out of step only when the old version takes a header while its ring holds
  // as many packets as the new ring can. The new version then lags, and
  // in_ready may differ until both are idle with the same beats taken. Those
  // cycles make the bound.
  int ring_limit;
  int in_ready_bound;
  bit out_of_step;
  int out_of_step_cycles;
  int ring_over_differences;

  // levels that exercise the row split of the four-lane derivative
  int top_even_levels;
  int top_odd_levels;
  int short_row_levels;

  // stimulus state
  // In stream mode each version takes the offered beats at its own pace, and
  // a beat leaves the queue once both have taken it.
  logic [255:0] offered[$];
  bit offered_headers[$];
  int old_position;
  int new_position;
  bit old_in_fire;
  bit new_in_fire;
  int reset_gap;
  int reset_left;
  int reset_age;
  int ready_percent;
  int ready_phase;
  logic [3:0] sampled_rst_n;

  // egress framing, followed on the old version's stream
  int records_left;

  // egress beats taken and not yet compared, in stream mode
  logic [255:0] old_beats[$];
  bit old_beat_headers[$];
  logic [255:0] new_beats[$];
  bit was_in_window;

  // packets taken and answered by each version since the last reset, in stream mode
  // Before half of the resets and at the end the bench stops offering new
  // packets and waits until both versions have answered every packet taken.
  int old_packets_in;
  int new_packets_in;
  int old_packets_out;
  int new_packets_out;
  int new_records_left;
  bit draining;
  bit epoch_drained;
  bit final_drain;
  int drain_cycles;

`ifdef COMPARE_LANE_PAIR
  // lane pair of the new version, which must be the four-lane derivative
  // Some allocation passes run with egress stalled from their first row issue
  // to past their last one.
  bit pair_rst_n_before;
  bit pair_issuing_before;
  bit alloc_stall;
  bit alloc_stall_beat;
  int alloc_stall_tail;
  int alloc_stall_passes;
  int alloc_stall_cycles;
  int pair_resets_first;
  int pair_resets_second;
  int pair_rows;
  bit issue_read_before;
  int allocation_reads;
  int leftover_reads;
  int cadence_errors;
`endif

`ifdef COMPARE_LEVEL_BANKS
  // level banks of each version, by word width
  // A probe bound into each level-bank SRAM model reports its path at time 0.
  int old_level_banks[int];
  int new_level_banks[int];

  bind fakeram7_256x32 batfish_pra_bank_probe #(.WIDTH(32)) u_bank_probe ();
  bind fakeram_256x64 batfish_pra_bank_probe #(.WIDTH(64)) u_bank_probe ();
`endif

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

  // Report a difference, the first few of each port in full
  function automatic void report(string port, logic [511:0] old_value, logic [511:0] new_value, string note);
    differences++;
    reported[port] = reported.exists(port) ? reported[port] + 1 : 1;
    if (reported[port] <= report_limit)
      $error("compare: cycle %0d, %s differs%s\n  %s %h\n  %s %h\n  xor %h", cycle, port, note, old_name,
             old_value, new_name, new_value, old_value ^ new_value);
    else if (reported[port] == report_limit + 1)
      $display("compare: further differences of %s are counted only", port);
  endfunction

  // Compare one control port in every cycle
  task automatic compare_control(string port, logic [15:0] old_value, logic [15:0] new_value);
    if (old_value !== new_value)
      report(port, 512'(old_value), 512'(new_value), "");
  endtask

  // Compare a zero-aggressor fill header, allowing its status alone
  function automatic void compare_zero_aggressor_header(logic [255:0] old_beat, logic [255:0] new_beat, string where);
    if (allow_zero_aggressor && (old_beat[3:2] !== 2'd0 || new_beat[3:2] !== 2'd3))
      report("out_data", 512'(old_beat), 512'(new_beat),
             $sformatf("%s, zero-aggressor header gives status %0d and %0d, expected 0 and 3", where,
                       old_beat[3:2], new_beat[3:2]));
    else if (allow_zero_aggressor && (old_beat & ~STATUS_MASK) !== (new_beat & ~STATUS_MASK))
      report("out_data", 512'(old_beat), 512'(new_beat), {where, ", zero-aggressor header outside bits 3:2"});
    else if (!allow_zero_aggressor && old_beat !== new_beat)
      report("out_data", 512'(old_beat), 512'(new_beat), {where, ", zero-aggressor header"});
  endfunction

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
      compare_zero_aggressor_header(old_out_data, new_out_data, "");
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

  // Compare the next beat of both egress streams
  function automatic void compare_stream_beat();
    logic [255:0] old_beat;
    logic [255:0] new_beat;
    bit header;
    string where;

    old_beat = old_beats.pop_front();
    header = old_beat_headers.pop_front();
    new_beat = new_beats.pop_front();
    stream_beats++;
    where = $sformatf(" in egress beat %0d", stream_beats);
    if (header && zero_aggressor_level(old_beat))
      compare_zero_aggressor_header(old_beat, new_beat, where);
    else if (old_beat !== new_beat)
      report("out_data", 512'(old_beat), 512'(new_beat), {where, header ? ", header beat" : ", record beat"});
  endfunction

  // Close the streams at a reset or at the end
  // After a drain both streams must have the same length. Without one, a
  // version with a longer latency is cut by the reset a few beats earlier, and
  // the beats that the other sent past it are dropped and counted.
  function automatic void end_stream_epoch(bit drained);
    int tail;
    tail = old_beats.size() + new_beats.size();
    if (drained) begin
      drains++;
      if (tail > 0) begin
        differences++;
        $error("compare: cycle %0d, egress stream of %s has %0d beat%s more after both versions drained", cycle,
               old_beats.size() > 0 ? old_name : new_name, tail, (tail == 1) ? "" : "s");
      end
    end else begin
      stream_tail_beats += tail;
      if (tail > stream_tail_most)
        stream_tail_most = tail;
    end
    old_beats.delete();
    old_beat_headers.delete();
    new_beats.delete();
    old_packets_in = 0;
    new_packets_in = 0;
    old_packets_out = 0;
    new_packets_out = 0;
  endfunction

  // Tell whether both versions have answered every packet that they took
  function automatic bit drained();
    return rst_n === 1'b1 && !was_in_window && offered.size() == 0 && old_packets_in == old_packets_out &&
      new_packets_in == new_packets_out;
  endfunction

  // Tell whether both versions took the same beats and answered every packet
  function automatic bit in_step();
    return old_position == new_position && old_packets_in == old_packets_out && new_packets_in == new_packets_out;
  endfunction

  function automatic void drain_timeout();
    differences++;
    $error("compare: cycle %0d, no drain in %0d cycles, %s answered %0d of %0d packets and %s %0d of %0d", cycle,
           drain_limit, old_name, old_packets_out, old_packets_in, new_name, new_packets_out, new_packets_in);
  endfunction

  // Compare every port after an edge
  // Stream mode leaves in_ready, out_valid and out_data to the stream comparison.
  task automatic compare_ports();
    bit in_window;

    in_window = sampled_rst_n[RESET_DEPTH] === 1'b0;
    if (in_window)
      window_cycles++;
    if (stream && in_window && !was_in_window) begin
      end_stream_epoch(epoch_drained);
      epoch_drained = 1'b0;
    end
    was_in_window = in_window;

    // Hold both versions to the window's low controls
    if (in_window && cycle > RESET_DEPTH + 1 &&
        {old_in_ready, old_out_valid, old_md_out_valid, new_in_ready, new_out_valid, new_md_out_valid} !== '0) begin
      differences++;
      $error("compare: cycle %0d, a control output is not low in the reset window", cycle);
    end
    if (stream) begin
      if (in_window || in_step())
        out_of_step = 1'b0;
      if (!in_window && out_of_step)
        out_of_step_cycles++;
      if (!in_window && old_in_ready !== new_in_ready) begin
        in_ready_differences++;
        ring_over_differences += int'(int'(old_dut.u_ingress.ring_used) > ring_limit);
        if (ring_limit > 0 && !out_of_step)
          report("in_ready", 512'(old_in_ready), 512'(new_in_ready),
                 $sformatf(" before %s took a header with %0d packets in its ring", old_name, ring_limit));
      end

      // Mark the header that the new ring would have no room for
      if (!in_window && ring_limit > 0 && old_dut.u_ingress.pop === 1'b1 &&
          old_dut.u_ingress.in_records === 1'b0 &&
          int'(old_dut.u_ingress.ring_used) + int'(old_dut.u_ingress.header_valid) >= ring_limit)
        out_of_step = 1'b1;
    end else begin
      compare_control("in_ready", 16'(old_in_ready), 16'(new_in_ready));
      compare_control("out_valid", 16'(old_out_valid), 16'(new_out_valid));
    end
    compare_control("md_out_valid", 16'(old_md_out_valid), 16'(new_md_out_valid));
    compare_control("scan_out", old_scan_out, new_scan_out);
    if (!stream)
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
    if (in_window) begin
      records_left = 0;
      new_records_left = 0;
    end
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
          if (beat[10:8] !== 3'd0 && beat[55:32] !== 24'd0)
            short_row_levels++;
          if (beat[184] === 1'b1 && beat[175:160] !== 16'd0 && beat[176] === 1'b1)
            top_odd_levels++;
          if (beat[184] === 1'b1 && beat[175:160] !== 16'd0 && beat[176] === 1'b0)
            top_even_levels++;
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
    offered_headers.push_back(1'b1);
    foreach (records[row]) begin
      offered.push_back(records[row]);
      offered_headers.push_back(1'b0);
    end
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
    offered_headers.push_back(1'b1);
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
      offered_headers.push_back(1'b1);
    end
  endtask

  // Offer a version the beat at its position, held until taken
  // In stream mode both versions share the cycle's choice and idle data, so
  // that they see the same ingress timing while their in_ready agree.
  task automatic offer_beat(int position, bit fire, bit offer, logic [255:0] idle_data, inout logic valid,
                            output logic [255:0] data);
    if (!(valid === 1'b1 && !fire) || position >= offered.size())
      valid = position < offered.size() && (stream ? offer : $urandom_range(99) < 85);
    data = (position < offered.size()) ? offered[position] : (stream ? idle_data : random_beat());
  endtask

  // Start a reset, abandoning the packets on offer
  function automatic void start_reset();
    rst_n = 1'b0;
    resets++;
    reset_age = 0;
    reset_left = ($urandom_range(1) == 0) ? RESET_CYCLES : $urandom_range(3 * RESET_CYCLES, RESET_CYCLES + 1);
    offered.delete();
    offered_headers.delete();
    old_position = 0;
    new_position = 0;
  endfunction

`ifdef COMPARE_LANE_PAIR
  // Count the resets that meet a row of the lane pair
  // The pair resets at the edge after its local reset falls, so a row there
  // is cut in its first cycle, or in its second when the odd records are held.
  function automatic void watch_lane_pair();
    bit pair_rst_n;
    pair_rst_n = new_dut.g_pair.u_lane_pair.rst_n === 1'b1;
    if (!pair_rst_n && pair_rst_n_before) begin
      pair_resets_first += int'(new_dut.g_pair.u_lane_pair.row_valid === 1'b1);
      pair_resets_second += int'(new_dut.g_pair.u_lane_pair.second === 1'b1);
    end
    pair_rows += int'(pair_rst_n && new_dut.g_pair.u_lane_pair.row_valid === 1'b1);
    pair_rst_n_before = pair_rst_n;
  endfunction

  // Check the level banks are read every second cycle of an allocation pass and every cycle of a leftover pass
  // Stream mode leaves the pass timing free, so a slower cadence would pass the port comparison.
  function automatic void watch_row_reads();
    bit issuing;
    bit allocating;
    bit read;
    bit expected;
    issuing = new_dut.u_sequencer.rst_n === 1'b1 && new_dut.u_sequencer.issue === 1'b1;
    allocating = new_dut.u_sequencer.allocating === 1'b1;
    read = new_dut.lb_read === 1'b1;
    if (issuing) begin
      expected = !(allocating && issue_read_before);
      allocation_reads += int'(allocating && read);
      leftover_reads += int'(!allocating && read);
      if (read != expected) begin
        differences++;
        if (cadence_errors++ < report_limit)
          $error("compare: cycle %0d, %s %s a row in this cycle of %s pass", cycle, new_name,
                 read ? "reads" : "does not read", allocating ? "an allocation" : "a leftover");
      end
    end
    issue_read_before = issuing && read;
  endfunction

  // Hold out_ready low over one allocation pass in three
  // The stall starts with the pass's first row issue and ends 0 to 40 cycles
  // after its last, and counts when a beat waited on egress meanwhile.
  function automatic void stall_allocation_pass();
    bit issuing;
    issuing = new_dut.u_sequencer.allocating === 1'b1 && new_dut.u_sequencer.issue === 1'b1 && rst_n === 1'b1;
    if (issuing && !pair_issuing_before && !alloc_stall && !draining && $urandom_range(2) == 0) begin
      alloc_stall = 1'b1;
      alloc_stall_beat = 1'b0;
      alloc_stall_tail = $urandom_range(40);
    end
    if (alloc_stall && (draining || rst_n !== 1'b1)) begin
      alloc_stall = 1'b0;
    end else if (alloc_stall && !issuing && alloc_stall_tail-- == 0) begin
      alloc_stall = 1'b0;
      alloc_stall_passes += int'(alloc_stall_beat);
    end
    if (alloc_stall) begin
      out_ready = 1'b0;
      alloc_stall_beat |= new_out_valid === 1'b1;
    end
    if (issuing && new_out_valid === 1'b1 && out_ready !== 1'b1)
      alloc_stall_cycles++;
    pair_issuing_before = issuing;
  endfunction
`endif

`ifdef COMPARE_LEVEL_BANKS
  // Count one level bank under the version whose path holds it
  function automatic void count_level_bank(string path, int width);
    string old_scope;
    string new_scope;
    old_scope = "batfish_pra_compare_tb.old_dut.";
    new_scope = "batfish_pra_compare_tb.new_dut.";
    if (path.substr(0, old_scope.len() - 1) == old_scope)
      old_level_banks[width] = old_level_banks.exists(width) ? old_level_banks[width] + 1 : 1;
    else if (path.substr(0, new_scope.len() - 1) == new_scope)
      new_level_banks[width] = new_level_banks.exists(width) ? new_level_banks[width] + 1 : 1;
  endfunction

  // Check one version's level banks against the count and width expected
  function automatic bit level_banks_match(string name, int banks[int], string count_plusarg, string width_plusarg);
    int expected;
    int width;
    int narrow;
    int wide;
    if (!$value$plusargs({count_plusarg, "=%d"}, expected) || !$value$plusargs({width_plusarg, "=%d"}, width)) begin
      $error("compare: +%s and +%s are not both given, so the level banks of %s cannot be checked", count_plusarg,
             width_plusarg, name);
      return 1'b0;
    end
    narrow = banks.exists(32) ? banks[32] : 0;
    wide = banks.exists(64) ? banks[64] : 0;
    if (narrow + wide == expected && (width == 32 ? narrow : wide) == expected) begin
      $display("compare: %s elaborates %0d level banks of 256x%0d, as expected", name, expected, width);
      return 1'b1;
    end
    $error("compare: %s elaborates %0d level banks (%0d of 256x32 and %0d of 256x64) where %0d of 256x%0d are expected, %s",
           name, narrow + wide, narrow, wide, expected, width, "so the run stops before its first cycle");
    return 1'b0;
  endfunction

  // Stop before the first edge unless both versions have the banks expected of them
  // The probes report at time 0 in no set order, so the check waits 1 ps.
  initial begin
    bit old_match;
    bit new_match;
    #0.001;
    old_match = level_banks_match(old_name, old_level_banks, "old_level_banks", "old_bank_width");
    new_match = level_banks_match(new_name, new_level_banks, "new_level_banks", "new_bank_width");
    if (!(old_match && new_match)) begin
      $display("COMPARE FAIL");
      $finish;
    end
  end
`endif

  // Drive the inputs for the next edge
  task automatic drive_inputs();
    bit offer;
    logic [255:0] idle_data;

    if (old_in_fire && old_position < offered.size()) begin
      old_packets_in += int'(offered_headers[old_position]);
      old_position++;
    end
    if (new_in_fire && new_position < offered.size()) begin
      new_packets_in += int'(offered_headers[new_position]);
      new_position++;
    end
    while (old_position > 0 && new_position > 0) begin
      void'(offered.pop_front());
      void'(offered_headers.pop_front());
      old_position--;
      new_position--;
    end

    // reset schedule
    if (reset_left > 0) begin
      reset_left--;
      reset_age++;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_gap = $urandom_range(RESET_GAP_MAX, RESET_GAP_MIN);
      end
    end else if (!final_drain && --reset_gap == 0) begin
      if (stream && !draining && $urandom_range(1) == 0) begin
        draining = 1'b1;
        drain_cycles = 0;
        reset_gap = 1;
      end else if (draining && !drained() && differences == 0 && drain_cycles < drain_limit) begin
        drain_cycles++;
        reset_gap = 1;
      end else begin
        if (draining && !drained() && differences == 0)
          drain_timeout();
        epoch_drained = draining && drained();
        draining = 1'b0;
        start_reset();
      end
    end

    // ingress beats, and noise inside the reset window
    if (rst_n === 1'b0) begin
      old_in_valid = reset_age > RESET_DEPTH && $urandom_range(1) == 0;
      old_in_data = random_beat();
      new_in_valid = old_in_valid;
      new_in_data = old_in_data;
    end else begin
      if (!draining && offered.size() == ((old_position > new_position) ? old_position : new_position) &&
          $urandom_range(9) != 0)
        push_packet();
      if (stream) begin
        offer = $urandom_range(99) < 85;
        idle_data = random_beat();
      end
      offer_beat(old_position, old_in_fire, offer, idle_data, old_in_valid, old_in_data);
      if (stream) begin
        offer_beat(new_position, new_in_fire, offer, idle_data, new_in_valid, new_in_data);
      end else begin
        new_in_valid = old_in_valid;
        new_in_data = old_in_data;
      end
    end
    old_in_fire = old_in_valid === 1'b1 && old_in_ready === 1'b1;
    new_in_fire = stream ? new_in_valid === 1'b1 && new_in_ready === 1'b1 : old_in_fire;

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
    out_ready = draining ? 1'b1 : $urandom_range(99) < ready_percent;
`ifdef COMPARE_LANE_PAIR
    stall_allocation_pass();
`endif
    if (old_out_valid === 1'b1 && out_ready !== 1'b1)
      stalled_cycles++;
    if (old_out_valid === 1'b1 && out_ready === 1'b1) begin
      if (stream) begin
        old_beats.push_back(old_out_data);
        old_beat_headers.push_back(records_left == 0);
      end
      take_beat(old_out_data);
      old_packets_out += int'(records_left == 0);
    end
    if (new_out_valid === 1'b1 && out_ready === 1'b1) begin
      new_last_beat = new_out_data;
      new_last_valid = 1'b1;
      if (stream) begin
        new_beats.push_back(new_out_data);
        if (new_records_left > 0)
          new_records_left--;
        else if (new_out_data[1:0] === 2'd1 && new_out_data[16:8] >= 9'd1 && new_out_data[16:8] <= 9'd256)
          new_records_left = (int'(new_out_data[16:8]) + 7) / 8;
        new_packets_out += int'(new_records_left == 0);
      end
    end
    while (old_beats.size() > 0 && new_beats.size() > 0)
      compare_stream_beat();

    // market-data bus
    md_in_valid = $urandom_range(1);
    md_in_data = {random_beat(), random_beat()};
    scan_in = 16'($urandom);
  endtask

  // Bound on the cycles in which in_ready differs, the cycles out of step unless set
  function automatic int in_ready_limit();
    return (in_ready_bound >= 0) ? in_ready_bound : out_of_step_cycles;
  endfunction

  function automatic string ring_note();
    if (ring_limit == 0)
      return "";
    return $sformatf(" against a bound of %0d, %0d of them with more than %0d packets in %s's ring", in_ready_limit(),
                     ring_over_differences, ring_limit, old_name);
  endfunction

  function automatic void progress(string label);
    $display("%s%s%s%s", $sformatf("compare: %s cycle %0d, resets %0d, levels %0d (%0d rejected), ", label, cycle,
                                 resets, levels, rejected_levels),
             $sformatf("zero-aggressor headers %0d (%0d rejected, %0d with T = 0, %0d held cycles), ",
                       zero_aggressor_headers, zero_aggressor_rejected, zero_aggressor_zero_total, zero_aggressor_held),
             $sformatf("configurations %0d, unknown kinds %0d, stalled %0d, window cycles %0d (%0d undefined data), ",
                       configurations, unknown_kinds, stalled_cycles, window_cycles, window_data_differences),
             $sformatf("idle out_data differences %0d, hold checks %0d, differences %0d", idle_data_differences,
                       held_cycles, differences));
`ifdef COMPARE_LANE_PAIR
    $display("compare: %s cycle %0d, row reads in allocation passes %0d and leftover passes %0d, %s %0d",
             label, cycle, allocation_reads, leftover_reads, "reads off the cadence", cadence_errors);
    $display("compare: %s cycle %0d, lane pair rows %0d, %s%s", label, cycle, pair_rows,
             $sformatf("resets in a row's first cycle %0d and second cycle %0d, ", pair_resets_first, pair_resets_second),
             $sformatf("allocation passes under egress stall %0d (%0d stalled cycles), %s", alloc_stall_passes,
                       alloc_stall_cycles, $sformatf("top orders even %0d and odd %0d, levels with a short last row %0d",
                                                     top_even_levels, top_odd_levels, short_row_levels)));
`endif
    if (stream)
      $display("compare: %s cycle %0d, egress beats compared %0d, drains %0d, %s", label, cycle, stream_beats, drains,
               $sformatf("beats past the other version at other resets %0d (most %0d), in_ready differences %0d%s",
                         stream_tail_beats, stream_tail_most, in_ready_differences, ring_note()));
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
    stream = $test$plusargs("stream");
    drain_limit = 40000;
    ring_limit = 0;
    void'($value$plusargs("ring_limit=%d", ring_limit));
    in_ready_bound = -1;
    void'($value$plusargs("in_ready_bound=%d", in_ready_bound));
    void'($value$plusargs("drain_limit=%d", drain_limit));

    rst_n = 1'b0;
    old_in_valid = 1'b0;
    old_in_data = '0;
    new_in_valid = 1'b0;
    new_in_data = '0;
    out_ready = 1'b1;
    md_in_valid = 1'b0;
    md_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    old_in_fire = 1'b0;
    new_in_fire = 1'b0;
    old_position = 0;
    new_position = 0;
    was_in_window = 1'b0;
    draining = 1'b0;
    epoch_drained = 1'b0;
    final_drain = 1'b0;
    new_records_left = 0;
    sampled_rst_n = '0;
    reset_left = RESET_CYCLES;
    reset_age = RESET_DEPTH;
    reset_gap = 0;
    ready_percent = 100;
    ready_phase = 0;
    records_left = 0;
    new_last_valid = 1'b0;
`ifdef COMPARE_LANE_PAIR
    pair_rst_n_before = 1'b0;
    pair_issuing_before = 1'b0;
    alloc_stall = 1'b0;
    issue_read_before = 1'b0;
    $display("compare: %s has the lane pair at %0d lanes and %s %0d lanes, %s", new_name, new_dut.LANES, old_name,
             old_dut.LANES, "resets met in both cycles of a row and one allocation pass in three under egress stall");
    if (old_dut.LANES != new_dut.LANES) begin
      $error("compare: %s has %0d lanes and %s %0d", old_name, old_dut.LANES, new_name, new_dut.LANES);
      differences++;
    end
`endif
    $display("compare: %s against %s, %0d cycles, %s", old_name, new_name, cycles,
             $sformatf("zero-aggressor status %s, data in the reset window %s, out_data with out_valid low %s",
                       allow_zero_aggressor ? "allowed" : "compared",
                       window_data_undefined ? "not compared" : "compared",
                       idle_data_undefined ? "not compared" : "compared"));
    if (stream)
      $display("compare: stream mode, egress beats compared in order, ingress offered to each version apart, %s%s",
               "a drain before half of the resets and at the end, ", (ring_limit == 0) ? "in_ready not compared" :
               $sformatf("in_ready compared until %s takes a header with %0d packets in its ring", old_name, ring_limit));

    // Compare after each edge, then drive the next inputs
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      compare_ports();
`ifdef COMPARE_LANE_PAIR
      watch_lane_pair();
      watch_row_reads();
`endif
      drive_inputs();
      if (cycle % progress_every == 0)
        progress("at");
    end

    // Drain both versions and close the streams
    if (stream) begin
      final_drain = 1'b1;
      draining = 1'b1;
      drain_cycles = 0;
      while (!drained() && differences == 0 && drain_cycles < drain_limit) begin
        @(negedge clk);
        compare_ports();
`ifdef COMPARE_LANE_PAIR
        watch_lane_pair();
        watch_row_reads();
`endif
        drive_inputs();
        cycle++;
        drain_cycles++;
      end
      if (!drained() && differences == 0)
        drain_timeout();
      end_stream_epoch(drained());
    end
    progress("end,");

    // Hold the cycles in which in_ready differs to the bound
    if (stream && ring_limit > 0 && in_ready_differences > in_ready_limit()) begin
      $error("compare: cycle %0d, in_ready differs in %0d cycles, more than the bound of %0d", cycle,
             in_ready_differences, in_ready_limit());
      differences++;
    end

    // Fail a run that never met the cases it is meant to compare
    if (levels == 0 || rejected_levels == 0 || zero_aggressor_headers == 0 || zero_aggressor_rejected == 0 ||
        zero_aggressor_zero_total == 0 || configurations == 0 || unknown_kinds == 0 || resets == 0 ||
        stalled_cycles == 0 || held_cycles == 0 ||
        (stream && (stream_beats == 0 || (drains < 2 && differences == 0)))) begin
      $error("compare: the run met too few cases to count");
      differences++;
    end
`ifdef COMPARE_LANE_PAIR
    if (allocation_reads == 0 || leftover_reads == 0 || pair_rows == 0 || pair_resets_first == 0 || pair_resets_second == 0 || alloc_stall_passes == 0 ||
        top_even_levels == 0 || top_odd_levels == 0 || short_row_levels == 0) begin
      $error("compare: the run met too few cases of the lane pair to count");
      differences++;
    end
`endif
    if (differences == 0) begin
      $display("COMPARE PASS");
    end else begin
      $error("compare: %0d differences", differences);
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
