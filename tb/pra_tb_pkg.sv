// batfish-pra testbench package
package pra_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [255:0] beat_t;
  typedef logic [511:0] md_beat_t;

  localparam int ORDERS_MAX = 256;
  localparam int CLASS_COUNT = 16;

  // header kinds and status codes
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REJECTED = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
  localparam logic [1:0] STATUS_ZERO_AGGRESSOR = 2'd3;

  // class table reset entry
  localparam int DEFAULT_MIN_LOT = 1;
  localparam int DEFAULT_QUANTUM = 1;
  localparam int DEFAULT_FRACTION = 0;

  // Seeded xorshift generator. The bench keeps its own generator so that a
  // run draws the same stimulus in every simulator and from any start state.
  class pra_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // uniform in low to high, inclusive
    function longint range(longint low, longint high);
      longint unsigned span;
      if (high <= low)
        return low;
      span = longint'(high - low) + 1;
      return low + longint'((next() >> 8) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    function md_beat_t md_beat();
      md_beat_t value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    // quantity with weight on the edges
    function int quantity();
      case (range(0, 9))
        0: return 0;
        1: return 1;
        2: return 65535;
        3: return int'(range(65000, 65535));
        4, 5: return int'(range(1, 100));
        default: return int'(range(0, 65535));
      endcase
    endfunction
  endclass

  // One class table entry
  class pra_entry;
    int min_lot;
    int quantum;
    int fraction;

    function new(int min_lot = DEFAULT_MIN_LOT, int quantum = DEFAULT_QUANTUM,
                 int fraction = DEFAULT_FRACTION);
      this.min_lot = min_lot;
      this.quantum = quantum;
      this.fraction = fraction;
    endfunction

    function pra_entry copy();
      pra_entry twin = new(min_lot, quantum, fraction);
      return twin;
    endfunction
  endclass

  // One level as the book partition sends it
  class pra_level;
    int product_class;
    int orders;
    longint aggressor;
    logic [31:0] tag;
    int quantity[ORDERS_MAX];
    int slot[ORDERS_MAX];

    function new(int product_class = 0, int orders = 1, longint aggressor = 0, logic [31:0] tag = 0);
      this.product_class = product_class;
      this.orders = orders;
      this.aggressor = aggressor;
      this.tag = tag;
      for (int i = 0; i < ORDERS_MAX; i++) begin
        quantity[i] = 0;
        slot[i] = (i * 97 + 13) & 16'hFFFF;
      end
    endfunction

    function longint total();
      longint sum = 0;
      for (int i = 0; i < orders && i < ORDERS_MAX; i++)
        sum += quantity[i];
      return sum;
    endfunction

    // Build the header and record beats. Reserved bits and records past N
    // carry random data, which the engine must ignore.
    function void beats(pra_random rnd, ref beat_t queue[$]);
      beat_t header = rnd.beat();
      int record_beats;
      header[1:0] = KIND_LEVEL;
      header[7:4] = product_class[3:0];
      header[16:8] = orders[8:0];
      header[55:32] = aggressor[23:0];
      header[95:64] = tag;
      queue.push_back(header);
      if (orders < 1 || orders > ORDERS_MAX)
        return;
      record_beats = (orders + 7) / 8;
      for (int b = 0; b < record_beats; b++) begin
        beat_t record = rnd.beat();
        for (int k = 0; k < 8; k++) begin
          int i = 8 * b + k;
          if (i < orders) begin
            record[32*k +: 16] = quantity[i][15:0];
            record[32*k + 16 +: 16] = slot[i][15:0];
          end
        end
        queue.push_back(record);
      end
    endfunction
  endclass

  // Configuration beat, reserved bits random
  function automatic beat_t config_beat(pra_random rnd, int product_class, int min_lot, int quantum,
                                        int fraction, logic [31:0] tag);
    beat_t header = rnd.beat();
    header[1:0] = KIND_CONFIG;
    header[7:4] = product_class[3:0];
    header[31:16] = min_lot[15:0];
    header[47:32] = quantum[15:0];
    header[55:48] = fraction[7:0];
    header[95:64] = tag;
    return header;
  endfunction

  // Unknown-kind beat, every other bit random
  function automatic beat_t unknown_beat(pra_random rnd, logic [1:0] kind, logic [31:0] tag);
    beat_t header = rnd.beat();
    header[1:0] = kind;
    header[95:64] = tag;
    return header;
  endfunction

  // Allocation of one level
  class pra_result;
    longint total;
    longint filled;
    int passes;
    bit top_present;
    int top_position;
    int top_grant;
    int zeroed;
    longint residue;
    int fill[ORDERS_MAX];

    // Apply the allocation rule to a level with its copied class entry.
    function void allocate(pra_level level, pra_entry entry);
      longint rem_aggressor;
      longint rem_total;
      longint share_sum;
      longint left;
      int top;
      int n = level.orders;

      total = level.total();
      passes = 0;
      top_present = 0;
      top_position = 0;
      top_grant = 0;
      zeroed = 0;
      residue = 0;
      for (int i = 0; i < ORDERS_MAX; i++)
        fill[i] = 0;

      // full fill
      if (level.aggressor >= total) begin
        for (int i = 0; i < n; i++)
          fill[i] = level.quantity[i];
        filled = total;
        return;
      end

      // top-order grant
      top = -1;
      for (int i = 0; i < n; i++) begin
        if (level.quantity[i] >= entry.min_lot) begin
          top = i;
          break;
        end
      end
      if (top >= 0 && entry.fraction != 0) begin
        longint grant = (level.aggressor * entry.fraction) / 128;
        top_present = 1;
        top_position = top;
        top_grant = int'(grant < level.quantity[top] ? grant : level.quantity[top]);
      end

      // pro-rata shares on the remaining quantity
      rem_aggressor = level.aggressor - top_grant;
      rem_total = total - top_grant;
      share_sum = 0;
      for (int i = 0; i < n; i++) begin
        longint remaining = level.quantity[i];
        longint share;
        if (top_present && i == top_position)
          remaining -= top_grant;
        share = (rem_aggressor * remaining) / rem_total;
        if (share < entry.min_lot) begin
          if (share != 0)
            zeroed++;
          share = 0;
        end
        fill[i] = int'(share);
        share_sum += share;
      end
      if (top_present)
        fill[top_position] += top_grant;

      // leftover passes, several rounds at once when the residue covers them
      residue = rem_aggressor - share_sum;
      if (residue < 0 || residue > rem_aggressor)
        $fatal(1, "model: residue %0d outside 0 to A' = %0d", residue, rem_aggressor);
      left = residue;
      while (left > 0) begin
        longint open = 0;
        longint rounds = 1;
        longint cap;
        for (int i = 0; i < n; i++)
          if (level.quantity[i] > fill[i])
            open++;
        if (left >= 2 * open * entry.quantum)
          rounds = left / (open * entry.quantum);
        cap = rounds * entry.quantum;
        for (int i = 0; i < n; i++) begin
          longint room = level.quantity[i] - fill[i];
          longint grant = cap;
          if (room < grant)
            grant = room;
          if (left < grant)
            grant = left;
          fill[i] += int'(grant);
          left -= grant;
        end
        passes++;
      end

      // hold the model to its own invariants
      filled = 0;
      for (int i = 0; i < n; i++) begin
        filled += fill[i];
        if (fill[i] < 0 || fill[i] > level.quantity[i])
          $fatal(1, "model: fill %0d of order %0d is outside 0 to %0d", fill[i], i, level.quantity[i]);
      end
      if (filled != level.aggressor || passes > 2 * n + 1)
        $fatal(1, "model: fills sum to %0d for A = %0d, T = %0d, after %0d passes", filled,
               level.aggressor, total, passes);
    endfunction
  endclass

  // One expected egress packet
  class pra_packet;
    int id;
    string text;
    beat_t beats[$];
    bit is_level;
    bit zero_aggressor;
    int orders;
    int passes;
    longint residue;
    longint header_edge;
    longint last_in_edge;
    longint first_out_edge;
    longint last_out_edge;
  endclass

  // Reference model of the ingress stream, one accepted beat at a time
  class pra_model;
    pra_entry entries[CLASS_COUNT];
    bit in_level;
    beat_t header;
    pra_entry level_entry;
    pra_level level;
    int beats_left;
    int record_index;
    int packets;

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CLASS_COUNT; c++)
        entries[c] = new();
      in_level = 0;
      beats_left = 0;
      record_index = 0;
    endfunction

    // Feed one accepted beat. Returns the answer packet once its ingress
    // packet is complete, else null.
    function pra_packet push(beat_t beat);
      pra_packet packet = null;
      if (!in_level) begin
        int product_class = int'(beat[7:4]);
        logic [1:0] kind = beat[1:0];
        header = beat;
        case (kind)
          KIND_LEVEL: begin
            int orders = int'(beat[16:8]);
            if (orders == 0 || orders > ORDERS_MAX) begin
              packet = new();
              packet.beats.push_back(fill_header(beat, STATUS_REJECTED, null));
              packet.is_level = 0;
              packet.orders = orders;
              packet.text = $sformatf("rejected level class %0d N=%0d", product_class, orders);
            end else begin
              in_level = 1;
              level = new(product_class, orders, longint'(beat[55:32]), beat[95:64]);
              level_entry = entries[product_class].copy();
              beats_left = (orders + 7) / 8;
              record_index = 0;
            end
          end
          KIND_CONFIG: begin
            int min_lot = int'(beat[31:16]);
            int quantum = int'(beat[47:32]);
            int fraction = int'(beat[55:48]);
            logic [1:0] status = STATUS_OK;
            beat_t answer = '0;
            if (fraction > 128 || quantum == 0)
              status = STATUS_REJECTED;
            else
              entries[product_class] = new(min_lot, quantum, fraction);
            answer[1:0] = kind;
            answer[3:2] = status;
            answer[7:4] = beat[7:4];
            answer[31:16] = entries[product_class].min_lot[15:0];
            answer[47:32] = entries[product_class].quantum[15:0];
            answer[55:48] = entries[product_class].fraction[7:0];
            answer[95:64] = beat[95:64];
            packet = new();
            packet.beats.push_back(answer);
            packet.text = $sformatf("config class %0d L=%0d Q=%0d P=%0d%s", product_class, min_lot,
                                    quantum, fraction, status == STATUS_OK ? "" : " (rejected)");
          end
          default: begin
            beat_t answer = '0;
            answer[1:0] = kind;
            answer[3:2] = STATUS_UNKNOWN;
            answer[7:4] = beat[7:4];
            answer[95:64] = beat[95:64];
            packet = new();
            packet.beats.push_back(answer);
            packet.text = $sformatf("unknown kind %0d", kind);
          end
        endcase
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (record_index < level.orders) begin
            level.quantity[record_index] = int'(beat[32*k +: 16]);
            level.slot[record_index] = int'(beat[32*k + 16 +: 16]);
            record_index++;
          end
        end
        beats_left--;
        if (beats_left == 0) begin
          pra_result result = new();
          in_level = 0;
          result.allocate(level, level_entry);
          packet = level_packet(result);
        end
      end
      if (packet != null) begin
        packet.id = packets;
        packets++;
      end
      return packet;
    endfunction

    function beat_t fill_header(beat_t source, logic [1:0] status, pra_result result);
      beat_t value = '0;
      value[1:0] = KIND_LEVEL;
      value[3:2] = status;
      value[7:4] = source[7:4];
      value[16:8] = source[16:8];
      value[55:32] = source[55:32];
      value[95:64] = source[95:64];
      if (result != null) begin
        value[119:96] = result.filled[23:0];
        value[143:120] = result.total[23:0];
        value[159:144] = result.passes[15:0];
        value[215:192] = result.residue[23:0];
        if (result.top_present) begin
          value[175:160] = result.top_grant[15:0];
          value[183:176] = result.top_position[7:0];
          value[184] = 1'b1;
        end
      end
      return value;
    endfunction

    function pra_packet level_packet(pra_result result);
      pra_packet packet = new();
      int record_beats = (level.orders + 7) / 8;
      packet.beats.push_back(fill_header(header, level.aggressor == 0 ? STATUS_ZERO_AGGRESSOR : STATUS_OK, result));
      for (int b = 0; b < record_beats; b++) begin
        beat_t record = '0;
        for (int k = 0; k < 8; k++) begin
          int i = 8 * b + k;
          if (i < level.orders) begin
            record[32*k +: 16] = result.fill[i][15:0];
            record[32*k + 16 +: 16] = level.slot[i][15:0];
          end
        end
        packet.beats.push_back(record);
      end
      packet.is_level = 1;
      packet.zero_aggressor = level.aggressor == 0;
      packet.orders = level.orders;
      packet.passes = result.passes;
      packet.residue = result.residue;
      packet.text = $sformatf("level class %0d N=%0d A=%0d T=%0d passes=%0d R=%0d", level.product_class,
                              level.orders, level.aggressor, result.total, result.passes, result.residue);
      return packet;
    endfunction
  endclass

  // Readable fields of an egress beat for error reports
  function automatic string describe(beat_t beat, bit header);
    if (!header)
      return $sformatf("records %h", beat);
    // Keep each format a single literal, because a concatenated format is printed as data by Verilator
    if (beat[1:0] == KIND_LEVEL)
      return {$sformatf("fill header status=%0d class=%0d N=%0d A=%0d tag=%h filled=%0d T=%0d ",
                        beat[3:2], beat[7:4], beat[16:8], beat[55:32], beat[95:64], beat[119:96],
                        beat[143:120]),
              $sformatf("passes=%0d grant=%0d position=%0d present=%0d R=%0d reserved=%h/%h/%h/%h",
                        beat[159:144], beat[175:160], beat[183:176], beat[184], beat[215:192],
                        beat[31:17], beat[63:56], beat[191:185], beat[255:216])};
    return $sformatf("answer kind=%0d status=%0d class=%0d L=%0d Q=%0d P=%0d tag=%h reserved=%h/%h/%h",
                     beat[1:0], beat[3:2], beat[7:4], beat[31:16], beat[47:32], beat[55:48],
                     beat[95:64], beat[15:8], beat[63:56], beat[255:96]);
  endfunction

endpackage
