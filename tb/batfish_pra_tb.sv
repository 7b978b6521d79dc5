// batfish-pra top-level testbench
module batfish_pra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pra_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RESET_DEPTH = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int CASE_BEATS = 16384;
  localparam int CASE_SEGMENTS = 64;
  localparam int LEVELS = 24;
  localparam int WARM_UP = 4;

  // Cycle bound of one level from its last ingress beat to its last egress
  // beat, with egress always ready: a fixed allowance for the reciprocal, the
  // lane pipeline and egress, and a generous figure for each pass.
  localparam int BOUND_FIXED = 192;
  localparam int BOUND_PER_PASS = 64;

  // Answers that fill the four-beat egress queue and the output register,
  // and the cycles that a waiting level's beats may take beyond one each.
  // The slack is shorter than one leftover pass of 128 orders or more.
  localparam int RESIDUE_BLOCKERS = 5;
  localparam int RESIDUE_SLACK = 16;
  localparam int RESIDUE_RESETS = 6;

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
  string test_name;
  int seed;
  real period_ns;
  pra_random rnd;
  pra_model model;

  // bench state
  longint edge_count;
  int errors;
  bit finishing;
  int watchdog_cycles;
  int watchdog_limit;

  // reset tracking, bit 0 is the pin at the last edge
  logic [RESET_DEPTH:0] reset_history;
  bit armed;
  bit window;
  bit window_previous;
  bit rst_drive;

  // ingress sender
  beat_t in_queue[$];
  bit in_offering;
  bit in_hold;
  int in_gap_percent;
  longint in_stop_after;
  longint in_accepted;
  longint last_accept_edge;
  bit in_fire;
  beat_t in_fire_beat;
  bit use_model;
  bit trace;
  beat_t reset_probe[$];
  int preloaded;

  // egress receiver
  pra_packet expected[$];
  pra_packet finished[$];
  int out_index;
  int out_ready_percent;
  bit out_fire;
  beat_t out_fire_beat;
  bit out_hold;
  beat_t out_hold_beat;
  longint out_beats;
  int packets_checked;
  int levels_checked;
  int zero_levels_checked;
  int overlaps;

  // market-data bus, its driver and its two-stage model
  bit md_plan[$];
  int md_density;
  bit md_known;
  bit md_stage1_valid;
  bit md_stage2_valid;
  md_beat_t md_stage1_data;
  md_beat_t md_stage2_data;
  bit md_stage1_known;
  bit md_stage2_known;
  longint md_sent;
  longint md_received;
  longint md_dropped;

  // case files
  beat_t case_in[CASE_BEATS];
  beat_t case_out[CASE_BEATS];
  logic [31:0] case_length[2];
  logic [31:0] case_control[3 * CASE_SEGMENTS];

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 0.7758;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog on the clock itself, independent of the test sequence
  always @(posedge clk) begin
    watchdog_cycles <= watchdog_cycles + 1;
    if (watchdog_cycles > watchdog_limit && !finishing) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
      $finish;
    end
  end

  // Report one check failure
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    if (errors >= ERROR_LIMIT && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // Advance one cycle: account for the edge, check the ports, drive new inputs
  task automatic tick();
    @(negedge clk);
    edge_count++;
    reset_history = {reset_history[RESET_DEPTH-1:0], rst_n};
    window_previous = window;
    window = (reset_history[RESET_DEPTH] == 1'b0);
    if (window)
      armed = 1;

    if (in_fire)
      ingress_taken(in_fire_beat);
    if (out_fire)
      egress_taken(out_fire_beat);
    if (armed)
      check_ports();
    market_data_step();

    drive();

    in_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    in_fire_beat = in_data;
    out_fire = (out_valid === 1'b1) && (out_ready === 1'b1);
    out_fire_beat = out_data;
    out_hold = (out_valid === 1'b1) && (out_ready !== 1'b1);
    out_hold_beat = out_data;
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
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
    if ($isunknown(in_ready))
      fail("in_ready is unknown");
    if ($isunknown(out_valid))
      fail("out_valid is unknown");
    if ($isunknown(md_out_valid))
      fail("md_out_valid is unknown");
    if (window_previous && in_ready !== 1'b1)
      fail($sformatf("in_ready is %b in the first cycle after the reset window, expected 1", in_ready));
    if (out_hold && (out_valid !== 1'b1 || out_data !== out_hold_beat))
      fail($sformatf("egress beat withdrawn before it was taken: offered %h, now valid %b data %h",
                     out_hold_beat, out_valid, out_data));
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
    if (trace)
      $display("trace edge %0d ingress %h", edge_count, beat);
    in_offering = 0;
    in_accepted++;
    last_accept_edge = edge_count;
    if (!use_model)
      return;
    packet = model.push(beat);
    if (packet != null) begin
      packet.last_in_edge = edge_count;
      if (header)
        packet.header_edge = edge_count;
      expected.push_back(packet);
    end
  endfunction

  // Egress beat taken at this edge, compared with the next expected beat
  function automatic void egress_taken(beat_t beat);
    pra_packet packet;
    out_beats++;
    if (trace)
      $display("trace edge %0d egress %h", edge_count, beat);
    if (expected.size() == 0) begin
      fail($sformatf("unexpected egress beat %h (%s)", beat, describe(beat, 1)));
      return;
    end
    packet = expected[0];
    if (beat !== packet.beats[out_index]) begin
      fail($sformatf("egress mismatch in packet %0d (%s), beat %0d of %0d\n  expected %h\n  observed %h\n  expected %s\n  observed %s",
                     packet.id, packet.text, out_index, packet.beats.size(), packet.beats[out_index], beat,
                     describe(packet.beats[out_index], out_index == 0), describe(beat, out_index == 0)));
    end
    if (out_index == 0)
      packet.first_out_edge = edge_count;
    out_index++;
    if (out_index == packet.beats.size()) begin
      packet.last_out_edge = edge_count;
      packets_checked++;
      if (packet.is_level)
        levels_checked++;
      if (packet.zero_aggressor)
        zero_levels_checked++;
      finished.push_back(packet);
      void'(expected.pop_front());
      out_index = 0;
    end
  endfunction

  // Drive every input for the next edge
  task automatic drive();
    rst_n = rst_drive;

    // ingress, held until taken
    if (!in_offering) begin
      if (!in_hold && in_queue.size() > 0 && in_accepted < in_stop_after &&
          !rnd.chance(in_gap_percent)) begin
        in_offering = 1;
        in_valid = 1'b1;
        in_data = in_queue[0];
      end else begin
        in_valid = 1'b0;
        in_data = rnd.beat();
      end
    end

    // egress ready, low while the receiver is in reset
    if (!rst_drive)
      out_ready = 1'b0;
    else if (out_ready_percent >= 100)
      out_ready = 1'b1;
    else
      out_ready = rnd.chance(out_ready_percent);

    // market data, random data on idle cycles too
    if (md_plan.size() > 0)
      md_in_valid = md_plan.pop_front();
    else
      md_in_valid = (md_density > 0) && rnd.chance(md_density);
    md_in_data = rnd.md_beat();
    if (md_in_valid)
      md_sent++;
  endtask

  // Two-stage model of the market-data bus, updated for the edge just passed
  function automatic void market_data_step();
    bit stage2_valid_next;
    if (!armed)
      return;
    if (window) begin
      if (md_in_valid === 1'b1)
        md_dropped++;
      md_known = 1;
      md_stage1_valid = 0;
      md_stage2_valid = 0;
      md_stage1_known = 0;
      md_stage2_known = 0;
    end else if (md_known) begin
      stage2_valid_next = md_stage1_valid;
      if (md_stage1_valid) begin
        md_stage2_data = md_stage1_data;
        md_stage2_known = md_stage1_known;
      end
      md_stage2_valid = stage2_valid_next;
      md_stage1_valid = (md_in_valid === 1'b1);
      if (md_stage1_valid) begin
        md_stage1_data = md_in_data;
        md_stage1_known = 1;
      end
    end
    if (!md_known || window)
      return;
    if (md_out_valid !== md_stage2_valid) begin
      fail($sformatf("md_out_valid is %b, expected %b (beat sampled two edges earlier)",
                     md_out_valid, md_stage2_valid));
    end else if (md_stage2_valid) begin
      md_received++;
      if (md_out_data !== md_stage2_data)
        fail($sformatf("md_out_data mismatch\n  expected %h\n  observed %h", md_stage2_data, md_out_data));
    end else if (md_stage2_known && md_out_data !== md_stage2_data) begin
      fail($sformatf("md_out_data did not hold its last beat while md_out_valid is low\n  expected %h\n  observed %h",
                     md_stage2_data, md_out_data));
    end
  endfunction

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

  // A rejected configuration answers with the entry as it stands. Every draw
  // is a statement of its own, because argument order is not defined.
  function automatic void read_back(int product_class);
    int min_lot = int'(rnd.range(0, 65535));
    int fraction = int'(rnd.range(0, 255));
    send_config(product_class, min_lot, 0, fraction);
  endfunction

  function automatic pra_level make_level(int product_class, int orders, longint aggressor);
    pra_level level = new(product_class, orders, aggressor, new_tag());
    for (int i = 0; i < ORDERS_MAX; i++)
      level.slot[i] = int'(rnd.range(0, 65535));
    return level;
  endfunction

  // Random level with quantities and aggressor weighted towards the edges
  function automatic pra_level random_level(int product_class, int max_orders);
    pra_level level;
    int orders;
    longint total;
    case (rnd.range(0, 9))
      0, 1, 2: orders = int'(rnd.range(1, 16));
      3, 4: orders = int'(rnd.range(17, 64));
      5, 6: orders = int'(rnd.range(65, 255));
      7: orders = 256;
      default: orders = 8 * int'(rnd.range(1, 32));
    endcase
    if (orders > max_orders)
      orders = int'(rnd.range(1, max_orders));
    level = make_level(product_class, orders, 0);
    for (int i = 0; i < orders; i++)
      level.quantity[i] = rnd.chance(50) ? int'(rnd.range(1, 2000)) : rnd.quantity();
    total = level.total();
    case (rnd.range(0, 11))
      0: level.aggressor = rnd.range(total, 24'hFFFFFF);
      1: level.aggressor = total;
      2: level.aggressor = total > 0 ? total - 1 : 0;
      3: level.aggressor = rnd.range(0, 3);
      4: level.aggressor = rnd.range(0, total / 16);
      10, 11: level.aggressor = 0;
      default: level.aggressor = total > 0 ? rnd.range(0, total - 1) : 0;
    endcase
    return level;
  endfunction

  function automatic void random_config(int product_class);
    int min_lot;
    int quantum;
    int fraction;
    case (rnd.range(0, 5))
      0: min_lot = 0;
      1: min_lot = 1;
      2: min_lot = 65535;
      3: min_lot = int'(rnd.range(0, 65535));
      default: min_lot = int'(rnd.range(1, 3000));
    endcase
    case (rnd.range(0, 5))
      0: quantum = 1;
      1: quantum = 65535;
      2: quantum = int'(rnd.range(1, 65535));
      default: quantum = int'(rnd.range(1, 50));
    endcase
    case (rnd.range(0, 5))
      0: fraction = 0;
      1: fraction = 128;
      default: fraction = int'(rnd.range(0, 128));
    endcase
    if (rnd.chance(8))
      quantum = 0;
    if (rnd.chance(8))
      fraction = int'(rnd.range(129, 255));
    send_config(product_class, min_lot, quantum, fraction);
  endfunction

  // Queue a random mix of packets
  function automatic void random_traffic(int packets, int max_orders);
    for (int i = 0; i < packets; i++) begin
      int product_class = int'(rnd.range(0, 15));
      int choice = int'(rnd.range(0, 99));
      if (choice < 50) begin
        send_level(random_level(product_class, max_orders));
      end else if (choice < 62) begin
        // level, then a write to its class straight after its header's packet
        send_level(random_level(product_class, max_orders));
        random_config(product_class);
      end else if (choice < 88) begin
        random_config(product_class);
      end else if (choice < 94) begin
        int orders = rnd.chance(30) ? 0 : int'(rnd.range(257, 511));
        longint aggressor = rnd.range(0, 24'hFFFFFF);
        send_level(make_level(product_class, orders, aggressor));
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
        if (expected.size() > 0)
          fail($sformatf("engine did not finish within %0d cycles: %0d packets outstanding, next %0d (%s) at beat %0d",
                         limit, expected.size(), expected[0].id, expected[0].text, out_index));
        else
          fail($sformatf("ingress stalled within %0d cycles with %0d beats queued", limit, in_queue.size()));
        finish_run();
      end
    end
  endtask

  // Pulse rst_n for the minimum length. The sender and receiver share the
  // reset, so the sender abandons its packet and the receiver drops a partial
  // one. A read-back of probe_class, or else the beats in reset_probe, are
  // offered from inside the window, and the first must move at edge e1 + 4.
  // Market-data beats are offered across the release.
  task automatic pulse_reset(int probe_class);
    longint start_edge;
    longint release_edge;
    int saved_density = md_density;
    int saved_gap = in_gap_percent;
    bit probing = probe_class >= 0 || reset_probe.size() > 0;

    // pins change now, half a cycle before edge e
    rst_drive = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_offering = 0;
    in_fire = 0;
    in_hold = 1;
    in_queue.delete();
    in_stop_after = 64'h7FFF_FFFF_FFFF_FFFF;
    in_gap_percent = 0;
    out_ready = 1'b0;
    out_fire = 0;
    out_hold = (out_valid === 1'b1);
    expected.delete();
    out_index = 0;
    model.reset();
    md_plan.delete();
    md_density = 50;
    start_edge = edge_count + 1;
    release_edge = start_edge + RESET_CYCLES;

    // hold the pin low, offer the probe from edge e + 4, release for edge e1
    while (edge_count < release_edge - 1) begin
      if (edge_count == start_edge + 2 && probing) begin
        if (reset_probe.size() > 0) begin
          foreach (reset_probe[i])
            in_queue.push_back(reset_probe[i]);
          reset_probe.delete();
        end else begin
          read_back(probe_class);
        end
        in_hold = 0;
      end
      if (edge_count == release_edge - 2) begin
        rst_drive = 1;
        md_plan.push_back(1'b1);
        md_plan.push_back(1'b0);
        md_plan.push_back(1'b1);
        md_plan.push_back(1'b1);
        md_plan.push_back(1'b0);
        md_plan.push_back(1'b1);
      end
      tick();
    end

    // the engine runs from e1 + 3, so the probe moves at e1 + 4
    while (edge_count < release_edge + RESET_DEPTH + 1)
      tick();
    if (probing && last_accept_edge != release_edge + RESET_DEPTH + 1)
      fail($sformatf("first ingress beat after reset moved at edge %0d, expected edge %0d (e1 + 4)",
                     last_accept_edge, release_edge + RESET_DEPTH + 1));
    in_hold = 0;
    in_gap_percent = saved_gap;
    md_density = saved_density;
  endtask

  // Power-up reset, then an idle start
  task automatic power_up();
    rst_drive = 0;
    rst_n = 1'b0;
    while (edge_count < RESET_CYCLES - 1)
      tick();
    rst_drive = 1;
    while (edge_count < RESET_CYCLES + RESET_DEPTH + 2)
      tick();
  endtask

  task automatic finish_run();
    finishing = 1;
    if (in_queue.size() > 0 || expected.size() > 0)
      fail($sformatf("run ended with %0d ingress beats and %0d egress packets outstanding",
                     in_queue.size(), expected.size()));
    $display("summary: %0d cycles, %0d packets checked (%0d levels, %0d with A = 0), %0d egress beats, %0d ingress beats, %0d market-data beats out of %0d sent (%0d offered in reset windows)",
             edge_count, packets_checked, levels_checked, zero_levels_checked, out_beats, in_accepted, md_received,
             md_sent, md_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // End of a test: answers drained, then a quiet tail with nothing unexpected
  task automatic settle();
    drain(20000);
    out_ready_percent = 100;
    in_gap_percent = 0;
    cycles(40);
  endtask

  // Test: directed cases of the allocation rule, fields and malformed packets
  task automatic test_directed();
    pra_level level;
    int zero_counts[3] = '{1, 8, 256};

    // class defaults right after reset
    $display("[directed] level on an unwritten class right after reset");
    level = make_level(9, 24, 0);
    for (int i = 0; i < 24; i++)
      level.quantity[i] = 40 + 7 * i;
    level.aggressor = level.total() - 5;
    send_level(level);
    level = make_level(11, 8, 0);
    for (int i = 0; i < 8; i++)
      level.quantity[i] = 1000;
    level.aggressor = 7999;
    send_level(level);
    // shares of 1 and a residue of 2 tell L, Q and P from their defaults
    level = make_level(13, 3, 5);
    for (int i = 0; i < 3; i++)
      level.quantity[i] = 100;
    send_level(level);
    read_back(9);
    drain(4000);

    // full fill and exact cover
    $display("[directed] full fill and exact cover");
    level = make_level(0, 13, 0);
    for (int i = 0; i < 13; i++)
      level.quantity[i] = 100 * i + 1;
    level.aggressor = level.total() + 1;
    send_level(level);
    level.tag = new_tag();
    level.aggressor = level.total();
    send_level(level);
    level.tag = new_tag();
    level.aggressor = 24'hFFFFFF;
    send_level(level);
    level = make_level(0, 256, 0);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = 65535;
    level.aggressor = level.total();
    send_level(level);
    level = make_level(0, 5, 0);
    send_level(level);
    level = make_level(0, 5, 7);
    send_level(level);
    drain(4000);

    // class entries for the rule
    $display("[directed] class table writes");
    send_config(1, 10, 5, 64);
    send_config(2, 0, 3, 128);
    send_config(3, 1000, 1, 0);
    send_config(4, 1, 65535, 1);
    send_config(5, 60000, 2, 100);
    send_config(6, 50, 10, 0);
    send_config(8, 1, 1, 64);
    send_config(10, 65535, 65535, 128);
    drain(2000);

    // top-order grant, its cap and its position
    $display("[directed] top-order grant and cap");
    level = make_level(1, 6, 100);
    level.quantity[0] = 5;
    level.quantity[1] = 3;
    level.quantity[2] = 200;
    level.quantity[3] = 50;
    level.quantity[4] = 7;
    level.quantity[5] = 900;
    send_level(level);
    level = make_level(2, 4, 400);
    level.quantity[0] = 30;
    level.quantity[1] = 500;
    level.quantity[2] = 0;
    level.quantity[3] = 77;
    send_level(level);
    level = make_level(2, 3, 150);
    level.quantity[0] = 500;
    level.quantity[1] = 100;
    level.quantity[2] = 200;
    send_level(level);
    level = make_level(2, 3, 250);
    level.quantity[0] = 0;
    level.quantity[1] = 100;
    level.quantity[2] = 200;
    send_level(level);
    level = make_level(5, 40, 0);
    for (int i = 0; i < 40; i++)
      level.quantity[i] = 1000 + 1000 * i;
    level.aggressor = level.total() / 2;
    send_level(level);
    level = make_level(5, 256, 0);
    for (int i = 0; i < 255; i++)
      level.quantity[i] = 59999 - i;
    level.quantity[255] = 65535;
    level.aggressor = level.total() - 1;
    send_level(level);
    level = make_level(4, 9, 0);
    for (int i = 0; i < 9; i++)
      level.quantity[i] = 300;
    level.aggressor = 2699;
    send_level(level);
    level = make_level(10, 16, 0);
    for (int i = 0; i < 16; i++)
      level.quantity[i] = 65535;
    level.aggressor = 70000;
    send_level(level);
    level = make_level(10, 16, 0);
    for (int i = 0; i < 16; i++)
      level.quantity[i] = 65535;
    level.aggressor = 65535 * 16 - 1;
    send_level(level);
    drain(6000);

    // minimum-lot zeroing and leftover passes
    $display("[directed] minimum-lot zeroing and leftover passes");
    level = make_level(3, 20, 0);
    for (int i = 0; i < 20; i++)
      level.quantity[i] = 200 * (i + 1);
    level.aggressor = level.total() / 3;
    send_level(level);
    level = make_level(6, 8, 150);
    for (int i = 0; i < 4; i++)
      level.quantity[i] = 1;
    for (int i = 4; i < 8; i++)
      level.quantity[i] = 100;
    send_level(level);
    level = make_level(6, 8, 100);
    for (int i = 0; i < 8; i++)
      level.quantity[i] = 100;
    send_level(level);
    level = make_level(2, 64, 0);
    for (int i = 0; i < 64; i++)
      level.quantity[i] = (i % 5 == 0) ? 0 : 3 + i;
    level.aggressor = level.total() - 17;
    send_level(level);
    drain(6000);

    // malformed packets, each followed at once by a header
    $display("[directed] malformed packets");
    send_level(make_level(1, 0, 500));
    send_config(7, 3, 4, 5);
    send_level(make_level(1, 257, 500));
    send_level(make_level(1, 511, 24'hFFFFFF));
    in_queue.push_back(unknown_beat(rnd, 2'd0, new_tag()));
    in_queue.push_back(unknown_beat(rnd, 2'd3, new_tag()));
    send_config(7, 9, 0, 10);
    send_config(7, 9, 8, 129);
    send_config(7, 9, 8, 255);
    read_back(7);
    level = make_level(7, 10, 0);
    for (int i = 0; i < 10; i++)
      level.quantity[i] = 10 + i;
    level.aggressor = 77;
    send_level(level);
    drain(3000);

    // zero aggressor against A = 1 and rejected counts
    $display("[directed] zero aggressor");
    send_config(14, 1, 3, 128);
    drain(2000);
    foreach (zero_counts[c]) begin
      level = make_level(14, zero_counts[c], 0);
      for (int i = 0; i < zero_counts[c]; i++)
        level.quantity[i] = int'(rnd.range(1, 65535));
      send_level(level);
      level.tag = new_tag();
      level.aggressor = 1;
      send_level(level);
      level = make_level(0, zero_counts[c], 0);
      send_level(level);
    end
    send_level(make_level(14, 0, 0));
    send_level(make_level(14, 257, 0));
    send_level(make_level(14, 511, 0));
    send_level(make_level(14, 0, 1));
    drain(6000);

    // ordering on one class
    $display("[directed] configuration order on one class");
    send_config(12, 5, 5, 5);
    send_config(12, 6, 7, 8);
    level = make_level(12, 30, 0);
    for (int i = 0; i < 30; i++)
      level.quantity[i] = 50 + 3 * i;
    level.aggressor = level.total() / 2;
    send_level(level);
    send_config(12, 65535, 1, 128);
    send_level(level);
    send_config(12, 0, 2, 0);
    read_back(12);
    drain(3000);

    // division extremes
    $display("[directed] division extremes");
    for (int split = 1; split < 8; split++) begin
      for (longint aggressor = 1; aggressor < 8; aggressor++) begin
        level = make_level(0, 2, aggressor);
        level.quantity[0] = split;
        level.quantity[1] = 8 - split;
        send_level(level);
      end
    end
    level = make_level(8, 3, 11);
    level.quantity[0] = 4;
    level.quantity[1] = 3;
    level.quantity[2] = 5;
    send_level(level);
    level = make_level(0, 256, 0);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = 65535;
    level.aggressor = level.total() - 1;
    send_level(level);
    level.tag = new_tag();
    level.aggressor = 1;
    send_level(level);
    level.tag = new_tag();
    level.aggressor = level.total() - 65535;
    send_level(level);
    level = make_level(0, 1, 0);
    level.quantity[0] = 1;
    send_level(level);
    level = make_level(0, 2, 1);
    level.quantity[0] = 1;
    level.quantity[1] = 1;
    send_level(level);
    drain(6000);
    for (int variant = 0; variant < 6; variant++)
      send_level(near_integer_level(variant));
    drain(8000);
  endtask

  // Modular inverse of value modulo modulus, -1 when there is none
  function automatic longint inverse(longint value, longint modulus);
    longint r0 = modulus;
    longint r1 = value % modulus;
    longint t0 = 0;
    longint t1 = 1;
    while (r1 != 0) begin
      longint quotient = r0 / r1;
      longint swap = r0 - quotient * r1;
      r0 = r1;
      r1 = swap;
      swap = t0 - quotient * t1;
      t0 = t1;
      t1 = swap;
    end
    if (r0 != 1)
      return -1;
    return t0 < 0 ? t0 + modulus : t0;
  endfunction

  // Level whose quotients sit one unit of T above or below an integer. The
  // first eight orders hold a key quantity q0 and A is chosen so that
  // A x q0 mod T is 1 (even variants) or T - 1 (odd variants).
  function automatic pra_level near_integer_level(int variant);
    int orders = (variant < 2) ? 256 : (variant < 4 ? 64 : 9);
    int key = (variant < 2) ? 65521 : (variant < 4 ? 40009 : 3);
    pra_level level = make_level(0, orders, 0);
    longint total;
    longint factor;
    for (int i = 0; i < orders; i++)
      level.quantity[i] = (i < 8) ? key : int'(rnd.range(orders > 9 ? 30000 : 1, orders > 9 ? 65535 : 50));
    // nudge the last order until q0 is invertible modulo T
    forever begin
      total = level.total();
      factor = inverse(key, total);
      if (factor > 0)
        break;
      level.quantity[orders - 1] = level.quantity[orders - 1] - 1;
    end
    level.aggressor = (variant % 2 == 0) ? factor : total - factor;
    return level;
  endfunction

  // Test: random levels and configurations against the model
  task automatic test_random();
    $display("[random] random packets, seed %0d", seed);
    md_density = 20;
    for (int c = 0; c < 16; c++)
      if (rnd.chance(60))
        random_config(c);
    random_traffic(70, 256);
    drain(30000);
  endtask

  // Test: random out_ready and random ingress gaps
  task automatic test_backpressure();
    $display("[backpressure] random gaps and stalls, seed %0d", seed);
    md_density = 20;
    for (int c = 0; c < 16; c++)
      random_config(c);
    random_traffic(45, 128);
    while (in_queue.size() > 0 || in_offering || expected.size() > 0) begin
      case (rnd.range(0, 5))
        0: out_ready_percent = 100;
        1: out_ready_percent = 0;
        2: out_ready_percent = 10;
        default: out_ready_percent = int'(rnd.range(20, 90));
      endcase
      case (rnd.range(0, 2))
        0: in_gap_percent = 0;
        1: in_gap_percent = 30;
        default: in_gap_percent = 70;
      endcase
      cycles(int'(rnd.range(20, 120)));
      if (edge_count > 30000) begin
        fail("backpressure traffic did not finish");
        finish_run();
      end
    end
  endtask

  // Test: market-data pass-through with levels running beside it
  task automatic test_mdbus();
    $display("[mdbus] single beats, bursts and gaps, seed %0d", seed);
    random_traffic(30, 256);
    // single beat then idle
    md_plan.push_back(1'b1);
    repeat (12)
      md_plan.push_back(1'b0);
    md_plan.push_back(1'b1);
    md_plan.push_back(1'b0);
    md_plan.push_back(1'b1);
    repeat (6)
      md_plan.push_back(1'b0);
    // bursts with gaps of one and more
    for (int burst = 1; burst <= 24; burst = burst * 2 + 1) begin
      repeat (burst)
        md_plan.push_back(1'b1);
      repeat (burst % 5 + 1)
        md_plan.push_back(1'b0);
    end
    repeat (40)
      md_plan.push_back(1'b1);
    repeat (8)
      md_plan.push_back(1'b0);
    for (int i = 0; i < 64; i++)
      md_plan.push_back(i % 3 != 1);
    while (md_plan.size() > 0)
      tick();
    md_density = 50;
    drain(20000);
    md_density = 0;
    $display("[mdbus] %0d beats passed", md_received);
  endtask

  // Test: reset in mid-traffic at every beat of a 256-order level and later
  task automatic test_reset();
    pra_level level;
    longint base;
    int delays[10] = '{1, 4, 12, 30, 45, 60, 80, 110, 150, 200};
    int zero_positions[8] = '{0, 1, 16, 32, 33, 60, 120, 200};

    md_density = 40;
    $display("[reset] reset after each beat of a 256-order level");
    for (int position = 0; position <= 32; position++) begin
      send_config(3, 2 + position, 3, 20);
      drain(2000);
      level = make_level(3, 256, 0);
      for (int i = 0; i < 256; i++)
        level.quantity[i] = int'(rnd.range(1, 65535));
      level.aggressor = level.total() / 3;
      base = in_accepted;
      in_stop_after = base + position + 1;
      in_gap_percent = (position % 3 == 0) ? 25 : 0;
      send_level(level);
      while (in_accepted < base + position + 1)
        tick();
      pulse_reset(3);
      in_gap_percent = 0;
      drain(2000);
    end

    // reset while the passes run and while egress sends the fill packet
    $display("[reset] reset during passes and egress");
    for (int i = 0; i < 10; i++) begin
      send_config(3, 1, 4, 30);
      send_config(5, 7, 9, 11);
      drain(2000);
      level = make_level(3, 256, 0);
      for (int j = 0; j < 256; j++)
        level.quantity[j] = int'(rnd.range(1, 65535));
      level.aggressor = level.total() / 2;
      send_level(level);
      send_level(random_level(5, 64));
      while (in_queue.size() > 0 || in_offering)
        tick();
      cycles(delays[i]);
      pulse_reset(i % 2 == 0 ? 3 : 5);
      drain(2000);
    end

    // reset while egress is stalled and the engine is full
    $display("[reset] reset with egress stalled");
    random_traffic(10, 256);
    out_ready_percent = 0;
    cycles(400);
    pulse_reset(6);
    out_ready_percent = 100;
    drain(2000);

    // Cut a zero-aggressor level at a header, a record beat and its end, and
    // reset while it runs, each time with another such level as the first
    // packet after the reset
    $display("[reset] reset in and after a zero-aggressor level");
    for (int i = 0; i < 8; i++) begin
      int position = zero_positions[i];
      send_config(3, 1, 4, 30);
      drain(2000);
      level = make_level(3, 256, 0);
      for (int j = 0; j < 256; j++)
        level.quantity[j] = int'(rnd.range(1, 65535));
      base = in_accepted;
      in_stop_after = base + (position < 33 ? position + 1 : 33);
      send_level(level);
      while (in_accepted < in_stop_after)
        tick();
      if (position > 32)
        cycles(position - 32);
      level = make_level(3, i % 2 == 0 ? 8 : 1, 0);
      for (int j = 0; j < level.orders; j++)
        level.quantity[j] = int'(rnd.range(0, 100));
      level.beats(rnd, reset_probe);
      pulse_reset(-1);
      drain(2000);
    end

    // reset with no traffic at all
    md_density = 0;
    cycles(20);
    pulse_reset(-1);
    cycles(10);

    // a full level after the last reset
    $display("[reset] traffic after the last reset");
    send_config(3, 1, 4, 30);
    level = make_level(3, 256, 0);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = int'(rnd.range(1, 65535));
    level.aggressor = level.total() / 2;
    send_level(level);
    drain(3000);
  endtask

  // Send one level, wait for its fill packet and hold it to the cycle bound
  task automatic bounded_level(pra_level level, int want_passes, string label);
    pra_packet packet;
    longint latency;
    longint bound;
    send_level(level);
    drain(20000);
    packet = finished[finished.size() - 1];
    latency = packet.last_out_edge - packet.last_in_edge;
    bound = BOUND_FIXED + BOUND_PER_PASS * (packet.passes + 1);
    $display("[passes] %s: %0d leftover passes, %0d cycles from last ingress beat to last fill beat, bound %0d (%0d for 2N + 1 passes)",
             label, packet.passes, latency, bound, BOUND_FIXED + BOUND_PER_PASS * (2 * packet.orders + 2));
    if (want_passes >= 0 && packet.passes != want_passes)
      fail($sformatf("%s: stimulus gives %0d passes in the model, expected %0d", label, packet.passes, want_passes));
    if (packet.passes > 2 * packet.orders + 1)
      fail($sformatf("%s: %0d passes exceed 2N + 1", label, packet.passes));
    if (latency > bound)
      fail($sformatf("%s: level took %0d cycles, bound %0d", label, latency, bound));
  endtask

  // Test: leftover-pass counts and the cycle bound
  task automatic test_passes();
    pra_level level;
    int seven[8] = '{34, 67, 145, 180, 180, 185, 190, 237};

    $display("[passes] cycle bound %0d + %0d x (passes + 1), at most 2N + 1 passes", BOUND_FIXED,
             BOUND_PER_PASS);
    send_config(1, 65535, 1, 0);
    send_config(2, 50, 10, 0);
    send_config(3, 65535, 4, 0);
    drain(2000);

    level = make_level(1, 256, 0);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = 65535;
    level.aggressor = level.total() - 1;
    bounded_level(level, 2, "worst case, 256 orders");

    level = make_level(1, 1, 65534);
    level.quantity[0] = 65535;
    bounded_level(level, 1, "worst case, one order");

    level = make_level(2, 8, 100);
    for (int i = 0; i < 8; i++)
      level.quantity[i] = 100;
    bounded_level(level, 2, "two passes");

    level = make_level(2, 8, 150);
    for (int i = 0; i < 4; i++)
      level.quantity[i] = 1;
    for (int i = 4; i < 8; i++)
      level.quantity[i] = 100;
    bounded_level(level, 3, "three passes");

    level = make_level(2, 256, 0);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = (i % 2 == 0) ? 1 : 100;
    level.aggressor = 128 + 128 * 40 + 32;
    bounded_level(level, 3, "three passes, 256 orders");

    level = make_level(3, 8, 1178);
    for (int i = 0; i < 8; i++)
      level.quantity[i] = seven[i];
    bounded_level(level, 7, "seven passes");

    level = make_level(0, 256, 0);
    for (int i = 0; i < 256; i++)
      level.quantity[i] = int'(rnd.range(1, 65535));
    level.aggressor = level.total() / 2;
    bounded_level(level, -1, "random 256 orders");
  endtask

  // Level of a class with minimum lot 65535 and fraction 0. Every quantity is
  // under 65535, so every share is zeroed and R = A.
  function automatic pra_level zeroed_level(int product_class, int orders, longint residue);
    pra_level level = make_level(product_class, orders, residue);
    for (int i = 0; i < orders; i++)
      level.quantity[i] = int'(rnd.range(40000, 65534));
    if (level.total() <= residue)
      $fatal(1, "zeroed_level: T = %0d does not exceed R = %0d", level.total(), residue);
    return level;
  endfunction

  // Queue answers that fill the egress queue and its output register while
  // out_ready is low, so that the next fill header cannot be formed
  function automatic void egress_blockers(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0) begin
        int product_class = int'(rnd.range(0, 15));
        int orders = rnd.chance(50) ? 0 : int'(rnd.range(257, 511));
        longint aggressor = rnd.range(0, 24'hFFFFFF);
        send_level(make_level(product_class, orders, aggressor));
      end else begin
        read_back(int'(rnd.range(0, 15)));
      end
    end
  endfunction

  // Hold a level's fill header behind a stalled receiver while the next level
  // runs its leftover passes. The next level's header must leave straight
  // after the first level's records once out_ready rises, which shows from
  // the ports that its passes ran while the first header waited.
  task automatic residue_overlap(string label, pra_level first, pra_level second, pra_entry first_entry,
                                 pra_entry second_entry, int stall);
    pra_result result = new();
    pra_packet first_packet;
    pra_packet second_packet;
    longint release_edge;
    int ahead;
    int second_passes;

    result.allocate(second, second_entry);
    second_passes = result.passes;
    out_ready_percent = 0;
    egress_blockers(RESIDUE_BLOCKERS);
    send_level(first);
    send_level(second);
    while (in_queue.size() > 0 || in_offering)
      tick();
    if (stall < 0) begin
      result.allocate(first, first_entry);
      stall = BOUND_FIXED + BOUND_PER_PASS * (result.passes + second_passes + 2);
    end
    cycles(stall);
    release_edge = edge_count;
    out_ready_percent = 100;
    drain(4000);

    // the last two packets are the two levels
    second_packet = finished[finished.size() - 1];
    first_packet = finished[finished.size() - 2];
    ahead = RESIDUE_BLOCKERS + 1 + (first.orders + 7) / 8;
    $display("[residue] %s: R %0d then R %0d (%0d passes), out_ready low %0d cycles after the last ingress beat, second header %0d cycles after it rose behind %0d beats",
             label, first_packet.residue, second_packet.residue, second_packet.passes, stall,
             second_packet.first_out_edge - release_edge, ahead);
    if (second_passes > 0 && stall >= BOUND_FIXED + BOUND_PER_PASS * (second_passes + 1)) begin
      overlaps++;
      if (second_packet.first_out_edge - release_edge > ahead + RESIDUE_SLACK)
        fail($sformatf("%s: the second fill header left %0d cycles after out_ready rose, more than %0d, so its passes did not run while the first header waited",
                       label, second_packet.first_out_edge - release_edge, ahead + RESIDUE_SLACK));
    end
  endtask

  // Short level of class 1 ahead of the hardest one, with fixed quantities so
  // that the hardest level always starts at the same cycle
  function automatic pra_level lead_level();
    pra_level level = make_level(1, 8, 200001);
    for (int i = 0; i < 8; i++)
      level.quantity[i] = 50000;
    return level;
  endfunction

  // Test: the pro-rata residue in the fill header, across level overlap and reset
  task automatic test_residue();
    pra_entry zeroing = new(65535, 1, 0);
    pra_entry wide = new(65535, 3, 0);
    pra_entry split = new(1, 4, 30);
    pra_entry exact = new(1, 2, 0);
    pra_level first;
    pra_level second;
    pra_level hardest;
    pra_packet packet;
    longint latency;
    int offsets[RESIDUE_RESETS] = '{4, 20, 44, 76, 100, 160};

    md_density = 20;
    overlaps = 0;
    send_config(1, 65535, 1, 0);
    send_config(2, 65535, 3, 0);
    send_config(3, 1, 4, 30);
    send_config(4, 1, 2, 0);
    drain(2000);

    // Hold a header on both parities while the next level runs. A filler
    // level in every odd round flips the parity, so that each pairing below
    // meets both parities.
    $display("[residue] fill header held behind a stalled receiver");
    for (int round = 0; round < 12; round++) begin
      if (round % 2 == 1) begin
        first = zeroed_level(2, int'(rnd.range(1, 16)), 0);
        first.aggressor = rnd.range(1, 5000);
        send_level(first);
        drain(2000);
      end
      second = zeroed_level(round % 6 < 2 ? 1 : 2, int'(rnd.range(128, 256)), 0);
      second.aggressor = rnd.range(second.total() / 2, second.total() - 1);
      case (round % 6)
        0: begin
          first = zeroed_level(1, int'(rnd.range(8, 256)), 0);
          first.aggressor = rnd.range(first.total() / 4, first.total() - 1);
          residue_overlap("large R before large R", first, second, zeroing, zeroing, -1);
        end
        1: begin
          first = make_level(3, int'(rnd.range(1, 64)), 0);
          for (int i = 0; i < first.orders; i++)
            first.quantity[i] = int'(rnd.range(0, 3000));
          first.aggressor = first.total() + rnd.range(0, 2);
          residue_overlap("full fill before large R", first, second, split, zeroing, -1);
        end
        2: begin
          first = make_level(4, 16, 0);
          for (int i = 0; i < 16; i++)
            first.quantity[i] = 100 * (i % 4 + 1);
          first.aggressor = first.total() / 2;
          residue_overlap("R = 0 after the shares before large R", first, second, exact, wide, -1);
        end
        3: begin
          first = make_level(3, int'(rnd.range(17, 200)), 0);
          for (int i = 0; i < first.orders; i++)
            first.quantity[i] = int'(rnd.range(1, 65535));
          first.aggressor = rnd.range(1, first.total() - 1);
          residue_overlap("small R with a top order before large R", first, second, split, wide, -1);
        end
        4: begin
          first = zeroed_level(1, int'(rnd.range(8, 256)), 0);
          first.aggressor = rnd.range(first.total() / 4, first.total() - 1);
          second.aggressor = second.total() + rnd.range(0, 2);
          residue_overlap("large R before a full fill", first, second, zeroing, wide, -1);
        end
        default: begin
          first = zeroed_level(1, int'(rnd.range(8, 256)), 0);
          first.aggressor = rnd.range(first.total() / 4, first.total() - 1);
          second = make_level(4, 32, 0);
          for (int i = 0; i < 32; i++)
            second.quantity[i] = 64 * (i % 8 + 1);
          second.aggressor = second.total() / 4;
          residue_overlap("large R before R = 0 after the shares", first, second, zeroing, exact, -1);
        end
      endcase
    end

    // receiver released while the second level is still in its passes
    $display("[residue] receiver released during the next level's passes");
    for (int round = 0; round < 4; round++) begin
      first = zeroed_level(1, int'(rnd.range(8, 64)), 0);
      first.aggressor = rnd.range(1, first.total() - 1);
      second = zeroed_level(1, 256, 0);
      second.aggressor = rnd.range(second.total() / 2, second.total() - 1);
      residue_overlap("early release", first, second, zeroing, zeroing, 40 + 50 * round);
    end
    if (overlaps < 8)
      fail($sformatf("only %0d overlaps of a waiting header with the next level's passes", overlaps));

    // reference run of the hardest level, R = 16,776,959 in two passes
    $display("[residue] hardest level behind a short level");
    hardest = make_level(1, 256, 0);
    for (int i = 0; i < 256; i++)
      hardest.quantity[i] = 65535;
    hardest.aggressor = hardest.total() - 1;
    send_level(lead_level());
    send_level(hardest);
    drain(3000);
    packet = finished[finished.size() - 1];
    latency = packet.first_out_edge - packet.last_in_edge;
    $display("[residue] hardest level: R %0d, %0d passes, header %0d cycles after the last ingress beat",
             packet.residue, packet.passes, latency);
    if (packet.residue != 16776959)
      fail($sformatf("hardest level: bench model gives R = %0d, expected 16776959", packet.residue));

    // Reset the same stimulus a set number of cycles before the hardest header
    // would leave, first with the receiver ready and then stalled behind the
    // short level's header. The offsets fall in the last measure, both
    // leftover passes, the rounds divide and the allocation pass.
    for (int k = 0; k < 2 * RESIDUE_RESETS; k++) begin
      bit stalled;
      int offset;
      stalled = k >= RESIDUE_RESETS;
      offset = offsets[k % RESIDUE_RESETS];
      send_config(1, 65535, 1, 0);
      drain(2000);
      if (stalled) begin
        out_ready_percent = 0;
        egress_blockers(RESIDUE_BLOCKERS);
      end
      send_level(lead_level());
      hardest.tag = new_tag();
      send_level(hardest);
      while (in_queue.size() > 0 || in_offering)
        tick();
      cycles(int'(latency) - offset);
      if (stalled)
        $display("[residue] reset %0d cycles before the hardest header would leave, receiver stalled", offset);
      else
        $display("[residue] reset %0d cycles before the hardest header would leave", offset);
      pulse_reset(k % 3 == 2 ? -1 : int'(rnd.range(0, 15)));
      out_ready_percent = 100;

      // levels on the default class, then a large R again, each R checked
      second = make_level(1, int'(rnd.range(3, 40)), 0);
      for (int i = 0; i < second.orders; i++)
        second.quantity[i] = int'(rnd.range(1, 5000));
      second.aggressor = rnd.range(1, second.total() - 1);
      send_level(second);
      second = make_level(0, int'(rnd.range(1, 20)), 0);
      second.aggressor = second.total() + 1;
      send_level(second);
      if (k % 2 == 1)
        send_level(make_level(5, 0, rnd.range(0, 24'hFFFFFF)));
      send_config(1, 65535, 1, 0);
      second = zeroed_level(1, int'(rnd.range(3, 64)), 0);
      second.aggressor = rnd.range(1, 100000);
      send_level(second);
      drain(4000);
    end
    $display("[residue] %0d overlaps of a waiting header with the next level's passes", overlaps);
  endtask

  // Test: case files written by the reference model
  task automatic test_cases();
    string folder = "tests/cases/eco2/";
    string names[$];
    string name;
    int list;

    // take the case folder from +cases, relative to the run's folder
    if ($value$plusargs("cases=%s", folder) && folder.substr(folder.len() - 1, folder.len() - 1) != "/")
      folder = {folder, "/"};

    // read the case list that the generator writes beside the cases
    list = $fopen({folder, "cases.txt"}, "r");
    if (list == 0) begin
      fail($sformatf("case list %scases.txt is missing", folder));
      return;
    end
    while ($fscanf(list, "%s", name) == 1)
      names.push_back(name);
    $fclose(list);
    $display("[cases] %0d cases listed in %scases.txt", names.size(), folder);
    if (names.size() < 16)
      fail($sformatf("case list holds %0d names, expected at least 16", names.size()));

    for (int n = 0; n < names.size(); n++) begin
      string stem = {folder, names[n]};
      int in_count;
      int out_count;
      int segments;
      int last_reset;
      int position;
      pra_model offline = new();
      beat_t predicted[$];
      pra_packet packet;

      $display("[cases] %s", stem);
      if (!file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"}) ||
          !file_exists({stem, ".len.hex"})) begin
        fail($sformatf("case %s: a file is missing", names[n]));
        continue;
      end
      case_length[0] = '0;
      case_length[1] = '0;
      $readmemh({stem, ".len.hex"}, case_length);
      in_count = int'(case_length[0]);
      out_count = int'(case_length[1]);
      if (in_count <= 0 || out_count <= 0 || in_count > CASE_BEATS || out_count > CASE_BEATS) begin
        fail($sformatf("case %s: beat counts %0d and %0d are out of range", names[n], in_count, out_count));
        continue;
      end
      $readmemh({stem, ".in.hex"}, case_in);
      $readmemh({stem, ".out.hex"}, case_out);

      // Segments: ingress beats, egress beats and a control word each
      // (bits 15:0 stall cycles, bit 16 reset, bit 17 the next segment's
      // beats offered from inside the reset window). Every segment has ingress
      // beats, so the list ends at the first zero count. Without a .ctl.hex
      // file the case is one segment with egress always ready.
      foreach (case_control[i])
        case_control[i] = '0;
      if (file_exists({stem, ".ctl.hex"})) begin
        int in_sum = 0;
        int out_sum = 0;
        $readmemh({stem, ".ctl.hex"}, case_control);
        segments = 0;
        while (segments < CASE_SEGMENTS && case_control[3 * segments] != 0)
          segments++;
        for (int s = 0; s < segments; s++) begin
          in_sum += int'(case_control[3 * s]);
          out_sum += int'(case_control[3 * s + 1]);
        end
        if (segments == 0 || in_sum != in_count || out_sum != out_count) begin
          fail($sformatf("case %s: %0d segments cover %0d ingress and %0d egress beats of %0d and %0d",
                         names[n], segments, in_sum, out_sum, in_count, out_count));
          continue;
        end
      end else begin
        segments = 1;
        case_control[0] = in_count;
        case_control[1] = out_count;
        case_control[2] = 0;
      end
      last_reset = -1;
      for (int s = 0; s < segments; s++)
        if (case_control[3 * s + 2][16])
          last_reset = s;

      // cross-check the bench's model against the file, from the last reset on
      position = 0;
      for (int s = 0; s < segments; s++) begin
        for (int i = position; i < position + int'(case_control[3 * s]); i++) begin
          packet = offline.push(case_in[i]);
          if (packet != null)
            foreach (packet.beats[b])
              predicted.push_back(packet.beats[b]);
        end
        position += int'(case_control[3 * s]);
        if (case_control[3 * s + 2][16]) begin
          offline.reset();
          predicted.delete();
        end
      end
      if (predicted.size() != out_count)
        fail($sformatf("case %s: bench model predicts %0d egress beats, file has %0d", names[n],
                       predicted.size(), out_count));
      for (int i = 0; i < out_count && i < predicted.size(); i++)
        if (predicted[i] !== case_out[i])
          fail($sformatf("case %s: bench model and file disagree at egress beat %0d\n  file  %h\n  bench %h",
                         names[n], i, case_out[i], predicted[i]));

      // drive the file from a fresh reset, segment by segment, and compare every beat
      pulse_reset(-1);
      use_model = 0;
      packet = new();
      packet.text = {"case ", names[n]};
      for (int i = 0; i < out_count; i++)
        packet.beats.push_back(case_out[i]);
      if (last_reset < 0)
        expected.push_back(packet);
      position = 0;
      for (int s = 0; s < segments; s++)
        run_case_segment(names[n], s, position, case_control[3 * s], case_control[3 * s + 1],
                         case_control[3 * s + 2], s + 1 < segments ? case_control[3 * s + 3] : 0,
                         s == last_reset ? packet : null);
      drain(40000);
      use_model = 1;
      out_ready_percent = 100;
      $display("[cases] %s: %0d ingress and %0d egress beats in %0d segments", names[n], in_count, out_count,
               segments);
    end
  endtask

  // One segment of a case file. A stalled segment holds out_ready low from its
  // first beat until the stall has run after its last beat is taken; its
  // answers must then leave back to back, which shows that every level of
  // the segment, leftover passes included, finished while egress waited. A
  // reset segment keeps out_ready low and pulses the reset instead, and the
  // case's expected beats are queued after the last one. With bit 17 the
  // reset offers the next segment's beats from inside its window, so that the
  // first of them moves at edge e1 + 4.
  task automatic run_case_segment(string name, int number, inout int position, input logic [31:0] count,
                                  input logic [31:0] answers, input logic [31:0] control,
                                  input logic [31:0] next_count, input pra_packet after);
    int stall = int'(control[15:0]);
    bit reset = control[16];
    bit early = control[17];
    longint first_beat = out_beats;
    longint release_edge;
    int waited = 0;

    if (reset || stall > 0)
      out_ready_percent = 0;
    for (int i = position + preloaded; i < position + int'(count); i++)
      in_queue.push_back(case_in[i]);
    position += int'(count);
    preloaded = 0;
    while (in_queue.size() > 0 || in_offering) begin
      tick();
      if (++waited > 40000) begin
        fail($sformatf("case %s segment %0d: ingress stalled with %0d beats queued", name, number, in_queue.size()));
        finish_run();
      end
    end
    cycles(stall);
    if (reset) begin
      $display("[cases] %s segment %0d: reset %0d cycles after its last ingress beat, egress stalled%s", name, number,
               stall, early ? ", next segment offered in the window" : "");
      if (early) begin
        for (int i = position; i < position + int'(next_count); i++)
          reset_probe.push_back(case_in[i]);
        preloaded = int'(next_count);
      end
      pulse_reset(-1);
      use_model = 0;
      out_ready_percent = 100;
      if (after != null)
        expected.push_back(after);
      return;
    end
    out_ready_percent = 100;
    release_edge = edge_count;
    waited = 0;
    while (out_beats < first_beat + longint'(answers)) begin
      tick();
      if (++waited > 40000) begin
        fail($sformatf("case %s segment %0d: %0d of %0d egress beats left", name, number, out_beats - first_beat,
                       answers));
        finish_run();
      end
    end
    if (stall > 0) begin
      $display("[cases] %s segment %0d: out_ready low %0d cycles after its last ingress beat, %0d egress beats in %0d cycles",
               name, number, stall, answers, edge_count - release_edge);
      if (edge_count - release_edge > longint'(answers) + RESIDUE_SLACK)
        fail($sformatf("case %s segment %0d: %0d egress beats took %0d cycles after out_ready rose, more than %0d, so its levels did not finish while egress waited",
                       name, number, answers, edge_count - release_edge, answers + RESIDUE_SLACK));
    end
  endtask

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Test: sustained full levels with one leftover pass each
  task automatic test_workload();
    pra_level level;
    pra_result result;
    pra_entry entry = new(1, 4, 13);
    longint first_edge[LEVELS];
    longint span;
    int level_index;
    int figure;

    $display("[workload] %0d levels of 256 orders, one leftover pass each", LEVELS);
    send_config(2, 1, 4, 13);
    drain(2000);
    for (int n = 0; n < LEVELS; n++) begin
      do begin
        level = make_level(2, 256, 0);
        for (int i = 0; i < 256; i++)
          level.quantity[i] = int'(rnd.range(1, 65535));
        level.aggressor = rnd.range(level.total() / 4, 3 * level.total() / 4);
        result = new();
        result.allocate(level, entry);
      end while (result.passes != 1);
      send_level(level);
    end
    drain(LEVELS * 400);

    level_index = 0;
    foreach (finished[i]) begin
      if (finished[i].is_level && finished[i].orders == 256 && level_index < LEVELS) begin
        first_edge[level_index] = finished[i].first_out_edge;
        if (finished[i].passes != 1)
          fail($sformatf("workload level %0d has %0d passes in the model", level_index, finished[i].passes));
        level_index++;
      end
    end
    if (level_index != LEVELS) begin
      fail($sformatf("workload: %0d levels finished, expected %0d", level_index, LEVELS));
      return;
    end
    span = first_edge[LEVELS - 1] - first_edge[WARM_UP];
    figure = int'((span + (LEVELS - 1 - WARM_UP) - 1) / (LEVELS - 1 - WARM_UP));
    $display("[workload] %0d cycles over %0d levels after %0d warm-up levels", span, LEVELS - 1 - WARM_UP,
             WARM_UP);
    $display("FIGURE level_cycles %0d", figure);
  endtask

  // Main sequence
  initial begin
    test_name = "directed";
    seed = 1;
    period_ns = 0.7758;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rnd = new(longint'(seed));
    model = new();

    edge_count = 0;
    errors = 0;
    finishing = 0;
    watchdog_cycles = 0;
    watchdog_limit = 60000;
    reset_history = '1;
    armed = 0;
    window = 0;
    window_previous = 0;
    rst_drive = 0;
    in_offering = 0;
    in_hold = 0;
    in_gap_percent = 0;
    in_stop_after = 64'h7FFF_FFFF_FFFF_FFFF;
    in_accepted = 0;
    last_accept_edge = 0;
    in_fire = 0;
    in_fire_beat = '0;
    use_model = 1;
    out_index = 0;
    out_ready_percent = 100;
    out_fire = 0;
    out_fire_beat = '0;
    out_hold = 0;
    out_hold_beat = '0;
    out_beats = 0;
    packets_checked = 0;
    levels_checked = 0;
    zero_levels_checked = 0;
    preloaded = 0;
    md_density = 0;
    md_known = 0;
    md_stage1_valid = 0;
    md_stage2_valid = 0;
    md_stage1_data = '0;
    md_stage2_data = '0;
    md_stage1_known = 0;
    md_stage2_known = 0;
    md_sent = 0;
    md_received = 0;
    md_dropped = 0;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    md_in_valid = 1'b0;
    md_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("[%s] seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "backpressure": test_backpressure();
      "mdbus": test_mdbus();
      "reset": test_reset();
      "passes": test_passes();
      "cases": test_cases();
      "residue": test_residue();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    finish_run();
  end

endmodule
