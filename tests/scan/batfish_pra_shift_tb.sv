// batfish-pra shift mode testbench
module batfish_pra_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pra_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RESET_DEPTH = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_LIMIT = 20000;
  localparam int ROUNDS = 4;

  // Shift length of each mid-traffic round, and the cycles from scan_en low to rst_n low
  localparam int SHIFT_LENGTHS[ROUNDS] = '{20, 1, 20, 6};
  localparam int SHIFT_GAPS[ROUNDS] = '{0, 2, 3, 1};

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

  // run settings
  int seed;
  real period_ns;
  pra_random rnd;
  pra_model model;

  // bench state
  longint edge_count;
  int errors;
  bit finishing;
  int watchdog_cycles;

  // reset tracking, bit 0 is the pin at the last edge
  logic [RESET_DEPTH:0] reset_history;
  bit armed;
  bit window;
  bit window_previous;
  bit rst_drive;
  bit unscored;

  // ingress sender
  beat_t in_queue[$];
  bit in_offering;
  bit in_hold;
  int in_gap_percent;
  longint in_accepted;
  longint last_accept_edge;
  bit in_fire;
  beat_t in_fire_beat;

  // egress receiver and scoreboard
  pra_packet expected[$];
  int out_index;
  int out_ready_percent;
  bit out_fire;
  beat_t out_fire_beat;
  bit out_hold;
  beat_t out_hold_beat;
  longint out_beats;
  int packets_checked;
  int levels_checked;

  // market-data bus and its two-stage model
  int md_density;
  bit md_known;
  bit md_stage1_valid;
  bit md_stage2_valid;
  md_beat_t md_stage1_data;
  md_beat_t md_stage2_data;
  longint md_checked;

  // shift count and length
  int shift_cycles;
  int shifts;

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 0.7758;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    watchdog_cycles++;
    if (watchdog_cycles > WATCHDOG_LIMIT && !finishing) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Report one check failure
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // Advance one cycle: account for the edge, check the ports, drive new inputs
  task automatic tick();
    @(negedge clk);
    edge_count++;
    reset_history = {reset_history[RESET_DEPTH-1:0], rst_n};
    window_previous = window;
    window = (reset_history[RESET_DEPTH] == 1'b0);

    if (in_fire)
      ingress_taken(in_fire_beat);
    if (out_fire && !unscored)
      egress_taken(out_fire_beat);
    if (window) begin
      armed = 1;
      unscored = 0;
    end
    if (armed && !unscored)
      check_ports();
    market_data_step();
    if (errors >= ERROR_LIMIT && !finishing)
      finish_run();

    drive();

    in_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    in_fire_beat = in_data;
    out_fire = (out_valid === 1'b1) && (out_ready === 1'b1);
    out_fire_beat = out_data;
    out_hold = (out_valid === 1'b1) && (out_ready !== 1'b1);
    out_hold_beat = out_data;
  endtask

  task automatic cycles(int count);
    repeat (count)
      tick();
  endtask

  // Check the handshake outputs against the reset window and the stream rules
  function automatic void check_ports();
    if (window) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b inside the reset window, expected 0", in_ready));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b inside the reset window, expected 0", out_valid));
      if (md_out_valid !== 1'b0)
        fail($sformatf("md_out_valid is %b inside the reset window, expected 0", md_out_valid));
      return;
    end
    if ($isunknown({in_ready, out_valid, md_out_valid}))
      fail($sformatf("control output unknown: in_ready %b, out_valid %b, md_out_valid %b", in_ready, out_valid,
                     md_out_valid));
    if (window_previous && in_ready !== 1'b1)
      fail($sformatf("in_ready is %b in the first cycle after the reset window, expected 1", in_ready));
    if (out_hold && (out_valid !== 1'b1 || out_data !== out_hold_beat))
      fail("egress beat withdrawn before it was taken");
    if (out_valid === 1'b1 && $isunknown(out_data))
      fail($sformatf("out_data has unknown bits while out_valid is high: %h", out_data));
  endfunction

  // Ingress beat taken at this edge
  function automatic void ingress_taken(beat_t beat);
    bit header = !model.in_level;
    pra_packet packet;
    if (in_queue.size() == 0 || beat !== in_queue[0]) begin
      fail("ingress beat taken that the sender did not offer");
      return;
    end
    if (window_previous)
      fail("ingress beat taken inside the reset window");
    void'(in_queue.pop_front());
    in_offering = 0;
    in_accepted++;
    last_accept_edge = edge_count;
    packet = model.push(beat);
    if (packet != null)
      expected.push_back(packet);
  endfunction

  // Egress beat taken at this edge, compared with the next expected beat
  function automatic void egress_taken(beat_t beat);
    pra_packet packet;
    out_beats++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected egress beat (%s)", describe(beat, out_index == 0)));
      return;
    end
    packet = expected[0];
    if (beat !== packet.beats[out_index])
      fail($sformatf("egress mismatch in packet %0d (%s), beat %0d of %0d\n  expected %s\n  observed %s",
                     packet.id, packet.text, out_index, packet.beats.size(),
                     describe(packet.beats[out_index], out_index == 0), describe(beat, out_index == 0)));
    out_index++;
    if (out_index == packet.beats.size()) begin
      packets_checked++;
      if (packet.is_level)
        levels_checked++;
      void'(expected.pop_front());
      out_index = 0;
    end
  endfunction

  // Two-stage model of the market-data bus, updated for the edge just passed
  function automatic void market_data_step();
    if (!armed)
      return;
    if (window) begin
      md_known = 1;
      md_stage1_valid = 0;
      md_stage2_valid = 0;
      return;
    end
    if (!md_known)
      return;
    md_stage2_valid = md_stage1_valid;
    md_stage2_data = md_stage1_data;
    md_stage1_valid = (md_in_valid === 1'b1);
    md_stage1_data = md_in_data;
    if (md_out_valid !== md_stage2_valid) begin
      fail($sformatf("md_out_valid is %b, expected %b (beat sampled two edges earlier)", md_out_valid,
                     md_stage2_valid));
    end else if (md_stage2_valid) begin
      md_checked++;
      if (md_out_data !== md_stage2_data)
        fail($sformatf("md_out_data mismatch\n  expected %h\n  observed %h", md_stage2_data, md_out_data));
    end
  endfunction

  // Drive every input for the next edge
  task automatic drive();
    rst_n = rst_drive;

    // ingress, held until taken
    if (!in_offering) begin
      if (!in_hold && in_queue.size() > 0 && !rnd.chance(in_gap_percent)) begin
        in_offering = 1;
        in_valid = 1'b1;
        in_data = in_queue[0];
      end else begin
        in_valid = 1'b0;
        in_data = rnd.beat();
      end
    end

    // egress
    if (out_ready_percent >= 100)
      out_ready = 1'b1;
    else
      out_ready = rnd.chance(out_ready_percent);

    // market data and scan data, random on idle cycles too
    md_in_valid = (md_density > 0) && rnd.chance(md_density);
    md_in_data = rnd.md_beat();
    scan_in = scan_en ? 16'(rnd.next()) : '0;
  endtask

  // Stimulus helpers
  function automatic logic [31:0] new_tag();
    return 32'(rnd.next());
  endfunction

  function automatic void send_level(pra_level level);
    level.beats(rnd, in_queue);
  endfunction

  function automatic void send_config(int product_class, int min_lot, int quantum, int fraction);
    in_queue.push_back(config_beat(rnd, product_class, min_lot, quantum, fraction, new_tag()));
  endfunction

  // Read back a class with a write that is rejected for its zero quantum
  function automatic void read_back(int product_class);
    int min_lot = int'(rnd.range(0, 65535));
    int fraction = int'(rnd.range(0, 128));
    send_config(product_class, min_lot, 0, fraction);
  endfunction

  function automatic pra_level make_level(int product_class, int orders);
    pra_level level = new(product_class, orders, 0, new_tag());
    for (int i = 0; i < ORDERS_MAX; i++)
      level.slot[i] = int'(rnd.range(0, 65535));
    return level;
  endfunction

  // Level of 256 orders, cut to about half its total
  function automatic pra_level full_level(int product_class);
    pra_level level = make_level(product_class, 256);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = int'(rnd.range(1, 65535));
    level.aggressor = rnd.range(1, level.total() - 1);
    return level;
  endfunction

  // Level with edge quantities and an aggressor that fills it, cuts it or is zero
  function automatic pra_level random_level(int product_class, int max_orders);
    pra_level level = make_level(product_class, int'(rnd.range(1, max_orders)));
    longint total;
    for (int i = 0; i < level.orders; i++)
      level.quantity[i] = rnd.quantity();
    total = level.total();
    case (rnd.range(0, 5))
      0: level.aggressor = rnd.range(total, 24'hFFFFFF);
      1: level.aggressor = 0;
      2: level.aggressor = rnd.range(0, 3);
      default: level.aggressor = total > 0 ? rnd.range(1, total - 1) : 0;
    endcase
    return level;
  endfunction

  function automatic void random_config(int product_class);
    int min_lot = rnd.chance(70) ? int'(rnd.range(0, 2000)) : int'(rnd.range(0, 65535));
    int quantum = rnd.chance(70) ? int'(rnd.range(1, 40)) : int'(rnd.range(0, 65535));
    int fraction = rnd.chance(90) ? int'(rnd.range(0, 128)) : int'(rnd.range(129, 255));
    send_config(product_class, min_lot, quantum, fraction);
  endfunction

  // Queue a random mix of levels, writes, read-backs and malformed headers
  function automatic void random_traffic(int packets, int max_orders);
    for (int i = 0; i < packets; i++) begin
      int product_class = int'(rnd.range(0, 15));
      int choice = int'(rnd.range(0, 99));
      if (choice < 55) begin
        send_level(random_level(product_class, max_orders));
      end else if (choice < 80) begin
        random_config(product_class);
      end else if (choice < 88) begin
        read_back(product_class);
      end else if (choice < 94) begin
        pra_level level = make_level(product_class, rnd.chance(50) ? 0 : int'(rnd.range(257, 511)));
        level.aggressor = rnd.range(0, 24'hFFFFFF);
        send_level(level);
      end else begin
        logic [1:0] kind = rnd.chance(50) ? 2'd0 : 2'd3;
        logic [31:0] tag = new_tag();
        in_queue.push_back(unknown_beat(rnd, kind, tag));
      end
    end
  endfunction

  // Run until every queued packet is answered
  task automatic drain(int limit);
    int waited = 0;
    while (in_queue.size() > 0 || in_offering || expected.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished within %0d cycles: %0d ingress beats queued, %0d packets unanswered",
                       limit, in_queue.size(), expected.size()));
        finish_run();
      end
    end
  endtask

  // Drop both streams and the model's state, as a shift or a reset does
  function automatic void abandon_traffic();
    in_valid = 1'b0;
    in_offering = 0;
    in_fire = 0;
    in_hold = 1;
    in_queue.delete();
    out_fire = 0;
    out_hold = 0;
    expected.delete();
    out_index = 0;
    model.reset();
  endfunction

  // Hold scan_en high with in_valid low, out_ready high and random scan data
  task automatic scan_shift(int length);
    $display("[shift] scan_en high for %0d cycles from edge %0d", length, edge_count + 1);

    // outputs are not scored from the first shift edge until the next reset window opens
    unscored = 1;
    md_known = 0;
    abandon_traffic();
    out_ready_percent = 100;
    out_ready = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'(rnd.next());
    cycles(length);
    scan_en = 1'b0;
    scan_in = '0;
    shift_cycles += length;
    shifts++;
  endtask

  // Pulse rst_n for the minimum length. A read-back of probe_class is offered
  // from inside the window, and must move at edge e1 + 4.
  task automatic pulse_reset(int probe_class);
    longint start_edge;
    longint release_edge;

    // drop what leaves before the reset acts, as the receiver does
    unscored = 1;
    rst_drive = 0;
    rst_n = 1'b0;
    abandon_traffic();
    start_edge = edge_count + 1;
    release_edge = start_edge + RESET_CYCLES;
    $display("[shift] rst_n low from edge %0d to edge %0d", start_edge, release_edge - 1);

    // hold the pin low, offer the probe from edge e + 3, release for edge e1
    while (edge_count < release_edge - 1) begin
      if (edge_count == start_edge + 2 && probe_class >= 0) begin
        read_back(probe_class);
        in_hold = 0;
      end
      if (edge_count == release_edge - 2)
        rst_drive = 1;
      tick();
    end

    // wait until the engine runs
    while (edge_count < release_edge + RESET_DEPTH + 1)
      tick();
    if (probe_class >= 0 && last_accept_edge != release_edge + RESET_DEPTH + 1)
      fail($sformatf("first ingress beat after reset moved at edge %0d, expected edge %0d (e1 + 4)",
                     last_accept_edge, release_edge + RESET_DEPTH + 1));
    in_hold = 0;
  endtask

  task automatic finish_run();
    finishing = 1;
    $display("summary: %0d cycles, %0d shifts of %0d cycles in all, %0d packets checked (%0d levels), %0d egress beats, %0d ingress beats, %0d market-data beats checked",
             edge_count, shifts, shift_cycles, packets_checked, levels_checked, out_beats, in_accepted, md_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // Raise an error so that the simulator exits nonzero, then end on the verdict line
      $error("%0d check failures", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Shift in mid-traffic: wait for two answers and the round's cut, shift, then reset and send again
  task automatic shift_round(int round, int length, int gap);
    bit cut_ingress = round >= 2;
    bit ready = 0;
    longint mark = -1;
    int cut_beat = int'(rnd.range(1, 40));
    int base = packets_checked;
    int waited = 0;

    out_ready_percent = (round % 2 == 1) ? 60 : 100;
    in_gap_percent = cut_ingress ? 60 : 0;
    random_config(int'(rnd.range(0, 15)));
    random_traffic(cut_ingress ? 5 : 9, 64);

    // wait for answers pending, a fill packet partly out, or a level's record beats
    while (!ready) begin
      if (packets_checked >= base + 2) begin
        if (cut_ingress && mark < 0) begin
          mark = in_accepted;
          send_level(full_level(int'(rnd.range(0, 15))));
          send_level(full_level(int'(rnd.range(0, 15))));
        end
        case (round)
          0: ready = expected.size() > 0;
          1: ready = out_index > 0;
          default: ready = model.in_level && in_accepted >= mark + cut_beat;
        endcase
      end
      if (!ready) begin
        tick();
        waited++;
        if (waited > 4000 || (in_queue.size() == 0 && !in_offering && expected.size() == 0)) begin
          fail($sformatf("round %0d: traffic ended after %0d cycles and %0d answers before the shift",
                         round, waited, packets_checked - base));
          finish_run();
        end
      end
    end
    $display("[shift] round %0d: %0d answers, %0d unanswered, beat %0d of the next answer out, %0d ingress beats queued",
             round, packets_checked - base, expected.size(), out_index, in_queue.size());

    scan_shift(length);
    cycles(gap);
    pulse_reset(round % 2 == 0 ? 7 : -1);
    out_ready_percent = 100;
    in_gap_percent = 0;
    send_config(7, 3, 2, 100);
    random_traffic(5, 64);
    drain(4000);
  endtask

  // Main sequence
  initial begin
    pra_level level;

    seed = 1;
    period_ns = 0.7758;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rnd = new(longint'(seed));
    model = new();

    edge_count = 0;
    errors = 0;
    finishing = 0;
    watchdog_cycles = 0;
    reset_history = '1;
    armed = 0;
    window = 0;
    window_previous = 0;
    unscored = 0;
    in_offering = 0;
    in_hold = 0;
    in_gap_percent = 0;
    in_accepted = 0;
    last_accept_edge = 0;
    in_fire = 0;
    out_index = 0;
    out_ready_percent = 100;
    out_fire = 0;
    out_hold = 0;
    out_beats = 0;
    packets_checked = 0;
    levels_checked = 0;
    md_density = 30;
    md_known = 0;
    md_stage1_valid = 0;
    md_stage2_valid = 0;
    md_checked = 0;
    shift_cycles = 0;
    shifts = 0;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    md_in_valid = 1'b0;
    md_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("[shift] seed %0d, clock period %0.4f ns", seed, period_ns);

    // power-up reset
    rst_drive = 0;
    while (edge_count < RESET_CYCLES - 1)
      tick();
    rst_drive = 1;
    while (edge_count < RESET_CYCLES + RESET_DEPTH + 2)
      tick();

    // send six packets and a read-back
    $display("[shift] six packets and a read-back before the first shift");
    send_config(2, 10, 5, 64);
    level = make_level(2, 24);
    for (int i = 0; i < 24; i++)
      level.quantity[i] = 40 + 9 * i;
    level.aggressor = level.total() / 3;
    send_level(level);
    send_config(7, 1, 3, 0);
    send_level(random_level(7, 64));
    level = full_level(0);
    send_level(level);
    send_config(0, 4, 1, 32);
    read_back(2);
    drain(4000);
    cycles(10);

    // shift with the engine idle, then reset and send again
    scan_shift(20);
    pulse_reset(2);
    $display("[shift] traffic after the reset");
    send_level(level);
    random_traffic(6, 64);
    drain(4000);

    // shift with answers pending, in a fill packet behind a stalled receiver and in record beats
    for (int round = 0; round < ROUNDS; round++)
      shift_round(round, SHIFT_LENGTHS[round], SHIFT_GAPS[round]);

    cycles(40);
    if (expected.size() > 0 || in_queue.size() > 0)
      fail($sformatf("run ended with %0d ingress beats and %0d packets outstanding", in_queue.size(),
                     expected.size()));
    finish_run();
  end

endmodule
