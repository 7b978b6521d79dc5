// Book ingress
module pra_ingress
  import pra_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // book stream
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [BEAT_W-1:0]          in_data,

  // level-bank port
  input  logic                       lb_read,
  input  logic [7:0]                 lb_read_address,
  output logic                       lb_enable,
  output logic                       lb_write,
  output logic [7:0]                 lb_address,
  output logic [BEAT_W-1:0]          lb_write_data,

  // level descriptors
  input  logic [2:0]                 desc_slot,
  output logic [AGG_W-1:0]           desc_aggressor,
  output logic [COUNT_W-1:0]         desc_count,
  output logic [QTY_W-1:0]           desc_min_lot,
  output logic [QTY_W-1:0]           desc_quantum,
  output logic [FRAC_W-1:0]          desc_fraction,
  output logic [AGG_W-1:0]           desc_total,
  output logic                       desc_top_found,
  output logic [7:0]                 desc_top_position,
  output logic [QTY_W-1:0]           desc_top_quantity,
  output logic [3:0]                 levels_received,
  input  logic [3:0]                 levels_released,

  // packet ring
  output logic                       ring_valid,
  output logic                       ring_level,
  output logic [95:0]                ring_word,
  input  logic                       ring_pop
);

  localparam int FIFO_DEPTH = 3;
  // Eight entries, as many as level slots. Configuration packets take entries too.
  localparam int RING_DEPTH = 8;
  localparam int RING_W = $clog2(RING_DEPTH);
  localparam int RING_POINTER_W = RING_W + 1;
  localparam int RECORD_W = QTY_W + SLOT_W;
  localparam int ROW_INDEX_W = $clog2(ROWS_PER_LEVEL);

  // capture and skid buffer
  logic capture_valid;
  logic [BEAT_W-1:0] capture_data;
  logic capture_level_ok;
  wire [BEAT_W-1:0] fifo_data [FIFO_DEPTH];
  wire fifo_level_ok [FIFO_DEPTH];
  logic [1:0] fifo_count;
  logic [1:0] fifo_fill_index;
  logic [2:0] fifo_count_next;
  logic pop;

  // framing
  logic in_records;
  logic [COUNT_W-1:0] records_left;
  logic [ROW_INDEX_W-1:0] beat_index;
  logic [2:0] record_slot;
  logic [BEAT_W-1:0] head;
  logic head_level_ok;
  logic [1:0] head_kind;
  logic header_go;
  logic record_go;
  logic [RECORDS-1:0] record_mask;
  logic [BEAT_W-1:0] masked_records;

  // header stage
  logic header_valid;
  logic [1:0] header_kind;
  logic header_level_ok;
  logic [3:0] header_class;
  logic [COUNT_W-1:0] header_count;
  logic [AGG_W-1:0] header_aggressor;
  logic [TAG_W-1:0] header_tag;
  logic [QTY_W-1:0] header_min_lot;
  logic [QTY_W-1:0] header_quantum;
  logic [FRAC_W-1:0] header_fraction;
  logic [2:0] header_slot;
  logic config_ok;
  logic table_write;
  logic [QTY_W-1:0] table_min_lot;
  logic [QTY_W-1:0] table_quantum;
  logic [FRAC_W-1:0] table_fraction;
  logic [QTY_W-1:0] answer_min_lot;
  logic [QTY_W-1:0] answer_quantum;
  logic [FRAC_W-1:0] answer_fraction;
  logic [95:0] push_word;
  logic [QTY_W-1:0] level_min_lot;

  // slots and ring
  logic [3:0] levels_accepted;
  logic [3:0] slots_used;
  logic [RING_POINTER_W-1:0] ring_write_pointer;
  logic [RING_POINTER_W-1:0] ring_read_pointer;
  logic [RING_POINTER_W-1:0] ring_used;
  logic ring_space;
  wire [95:0] ring_words [RING_DEPTH];
  wire ring_levels [RING_DEPTH];

  // prefix-tree feed and results
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic [2:0] beat_slot;
  logic [ROW_INDEX_W-1:0] beat_number;
  logic tree_done;
  logic [2:0] tree_slot;
  logic [AGG_W-1:0] tree_total;
  logic tree_found;
  logic [7:0] tree_position;
  logic [QTY_W-1:0] tree_quantity;

  // descriptors
  wire [AGG_W-1:0] slot_aggressor [LEVEL_SLOTS];
  wire [COUNT_W-1:0] slot_count [LEVEL_SLOTS];
  wire [QTY_W-1:0] slot_min_lot [LEVEL_SLOTS];
  wire [QTY_W-1:0] slot_quantum [LEVEL_SLOTS];
  wire [FRAC_W-1:0] slot_fraction [LEVEL_SLOTS];
  wire [AGG_W-1:0] slot_total [LEVEL_SLOTS];
  wire slot_top_found [LEVEL_SLOTS];
  wire [7:0] slot_top_position [LEVEL_SLOTS];
  wire [QTY_W-1:0] slot_top_quantity [LEVEL_SLOTS];

  // gated clocks
  logic capture_clk;
  logic fifo_clk [FIFO_DEPTH];
  logic fifo_load [FIFO_DEPTH];
  logic header_clk;
  logic beat_clk;
  logic ring_clk [RING_DEPTH];
  logic slot_header_clk [LEVEL_SLOTS];
  logic slot_result_clk [LEVEL_SLOTS];

  // Capture the port
  // The data flops take the pins with no logic in front. Their clock gate opens
  // on the handshake, the same AND that sets the valid flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid && in_ready;
    end
  end

  pra_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid && in_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= in_data;
  end

  // Pre-decode a level header while the beat waits
  assign capture_level_ok = capture_data[1:0] == KIND_LEVEL
                         && capture_data[16:8] != '0
                         && capture_data[16:8] <= COUNT_W'(MAX_ORDERS);

  // Shift the skid buffer
  assign fifo_fill_index = fifo_count - 2'(pop);
  assign fifo_count_next = 3'(fifo_count) + 3'(capture_valid) - 3'(pop);

  // Gate each entry by its load or shift
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic [BEAT_W-1:0] data;
    logic level_ok;

    assign fifo_load[entry] = capture_valid && fifo_fill_index == 2'(entry);
    assign fifo_data[entry] = data;
    assign fifo_level_ok[entry] = level_ok;

    pra_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (fifo_load[entry] || (pop && entry + 1 < FIFO_DEPTH)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[entry])
    );

    if (entry + 1 < FIFO_DEPTH) begin : g_shift
      always_ff @(posedge fifo_clk[entry]) begin
        if (fifo_load[entry]) begin
          data <= capture_data;
          level_ok <= capture_level_ok;
        end else begin
          data <= fifo_data[entry + 1];
          level_ok <= fifo_level_ok[entry + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge fifo_clk[entry]) begin
        data <= capture_data;
        level_ok <= capture_level_ok;
      end
    end
  end

  // Raise ready only with room for the beat in flight and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      in_ready <= 1'b0;
    end else begin
      fifo_count <= 2'(fifo_count_next);
      in_ready <= fifo_count_next + 3'(in_ready) < 3'(FIFO_DEPTH);
    end
  end

  // Decide what the head beat does
  assign head = fifo_data[0];
  assign head_kind = head[1:0];
  assign head_level_ok = fifo_level_ok[0];
  assign slots_used = levels_accepted - levels_released;
  assign ring_used = ring_write_pointer - ring_read_pointer;
  assign ring_space = ring_used + RING_POINTER_W'(header_valid) < RING_POINTER_W'(RING_DEPTH);
  assign header_go = ring_space && (!head_level_ok || slots_used < 4'(LEVEL_SLOTS));
  assign record_go = !lb_read;
  assign pop = fifo_count != '0 && (in_records ? record_go : header_go);

  // Zero the records past the order count
  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      record_mask[k] = records_left > COUNT_W'(k);
      masked_records[k*RECORD_W +: RECORD_W] = record_mask[k] ? head[k*RECORD_W +: RECORD_W] : '0;
    end
  end

  // Track the framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_records <= 1'b0;
      levels_accepted <= '0;
    end else if (pop) begin
      if (in_records) begin
        in_records <= records_left > COUNT_W'(RECORDS);
      end else if (head_level_ok) begin
        in_records <= 1'b1;
        levels_accepted <= levels_accepted + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (in_records) begin
        records_left <= records_left - COUNT_W'(RECORDS);
        beat_index <= beat_index + 1'b1;
      end else begin
        records_left <= head[16:8];
        beat_index <= '0;
        record_slot <= levels_accepted[2:0];
      end
    end
  end

  // Load the level-bank port
  // A pass read always wins the port. The record beat stays at the head
  // until a cycle with no pass read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_enable <= 1'b0;
      lb_write <= 1'b0;
    end else begin
      lb_enable <= lb_read || (pop && in_records);
      lb_write <= pop && in_records;
    end
    if (lb_read) begin
      lb_address <= lb_read_address;
    end else begin
      lb_address <= {record_slot, beat_index};
    end
  end

  pra_clock_gate u_beat_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pop && in_records),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lb_write_data <= masked_records;
  end

  // Feed the prefix-sum tree from the written beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop && in_records;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_first <= beat_index == '0;
    beat_last <= records_left <= COUNT_W'(RECORDS);
    beat_slot <= record_slot;
    beat_number <= beat_index;
  end

  // Register the header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= pop && !in_records;
    end
  end

  pra_clock_gate u_header_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pop && !in_records),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_kind <= head_kind;
    header_level_ok <= head_level_ok;
    header_class <= head[7:4];
    header_count <= head[16:8];
    header_aggressor <= head[55:32];
    header_tag <= head[95:64];
    header_min_lot <= head[31:16];
    header_quantum <= head[47:32];
    header_fraction <= head[55:48];
    header_slot <= levels_accepted[2:0];
  end

  // Write a configuration into the class table
  assign config_ok = header_fraction <= FRAC_W'(128) && header_quantum != '0;
  assign table_write = header_valid && header_kind == KIND_CONFIG && config_ok;

  pra_class_table u_class_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (table_write),
    .write_class    (header_class),
    .write_min_lot  (header_min_lot),
    .write_quantum  (header_quantum),
    .write_fraction (header_fraction),
    .read_class     (header_class),
    .read_min_lot   (table_min_lot),
    .read_quantum   (table_quantum),
    .read_fraction  (table_fraction)
  );

  // Form the egress word of the packet
  assign answer_min_lot = config_ok ? header_min_lot : table_min_lot;
  assign answer_quantum = config_ok ? header_quantum : table_quantum;
  assign answer_fraction = config_ok ? header_fraction : table_fraction;

  always_comb begin
    push_word = '0;
    push_word[1:0] = header_kind;
    push_word[7:4] = header_class;
    push_word[95:64] = header_tag;
    case (header_kind)
      KIND_LEVEL: begin
        // A valid level with no aggressor quantity is answered apart from a normal fill
        if (!header_level_ok) begin
          push_word[3:2] = STATUS_REJECTED;
        end else if (header_aggressor == '0) begin
          push_word[3:2] = STATUS_ZERO_AGGRESSOR;
        end else begin
          push_word[3:2] = STATUS_OK;
        end
        push_word[16:8] = header_count;
        push_word[55:32] = header_aggressor;
      end
      KIND_CONFIG: begin
        push_word[3:2] = config_ok ? STATUS_OK : STATUS_REJECTED;
        push_word[31:16] = answer_min_lot;
        push_word[47:32] = answer_quantum;
        push_word[55:48] = answer_fraction;
      end
      default: begin
        push_word[3:2] = STATUS_UNKNOWN;
      end
    endcase
  end

  // Push the packet ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_pointer <= '0;
    end else if (header_valid) begin
      ring_write_pointer <= ring_write_pointer + 1'b1;
    end
  end

  // Gate each ring entry by its write
  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_ring
    logic [95:0] word;
    logic level;

    assign ring_words[entry] = word;
    assign ring_levels[entry] = level;

    pra_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (header_valid && ring_write_pointer[RING_W-1:0] == RING_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[entry])
    );

    always_ff @(posedge ring_clk[entry]) begin
      word <= push_word;
      level <= header_kind == KIND_LEVEL && header_level_ok;
    end
  end

  // Pop the packet ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_pointer <= '0;
    end else if (ring_pop) begin
      ring_read_pointer <= ring_read_pointer + 1'b1;
    end
  end

  assign ring_valid = ring_used != '0;
  assign ring_word = ring_words[ring_read_pointer[RING_W-1:0]];
  assign ring_level = ring_levels[ring_read_pointer[RING_W-1:0]];

  // Copy the class entry into the descriptor, one gate a slot
  for (genvar slot = 0; slot < LEVEL_SLOTS; slot++) begin : g_slot_header
    logic [AGG_W-1:0] aggressor;
    logic [COUNT_W-1:0] count;
    logic [QTY_W-1:0] min_lot;
    logic [QTY_W-1:0] quantum;
    logic [FRAC_W-1:0] fraction;

    assign slot_aggressor[slot] = aggressor;
    assign slot_count[slot] = count;
    assign slot_min_lot[slot] = min_lot;
    assign slot_quantum[slot] = quantum;
    assign slot_fraction[slot] = fraction;

    pra_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (header_valid && header_level_ok && header_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_header_clk[slot])
    );

    always_ff @(posedge slot_header_clk[slot]) begin
      aggressor <= header_aggressor;
      count <= header_count;
      min_lot <= table_min_lot;
      quantum <= table_quantum;
      fraction <= table_fraction;
    end
  end

  // Hold the level's minimum lot for the top-order search
  always_ff @(posedge clk) begin
    if (header_valid && header_level_ok) begin
      level_min_lot <= table_min_lot;
    end
  end

  pra_prefix_tree u_prefix_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_slot     (beat_slot),
    .beat_index    (beat_number),
    .beat_min_lot  (level_min_lot),
    .beat_quantity (record_quantities(lb_write_data)),
    .level_done    (tree_done),
    .level_slot    (tree_slot),
    .level_total   (tree_total),
    .top_found     (tree_found),
    .top_position  (tree_position),
    .top_quantity  (tree_quantity)
  );

  // Store the level results, one gate a slot
  for (genvar slot = 0; slot < LEVEL_SLOTS; slot++) begin : g_slot_result
    logic [AGG_W-1:0] total;
    logic top_found;
    logic [7:0] top_position;
    logic [QTY_W-1:0] top_quantity;

    assign slot_total[slot] = total;
    assign slot_top_found[slot] = top_found;
    assign slot_top_position[slot] = top_position;
    assign slot_top_quantity[slot] = top_quantity;

    pra_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (tree_done && tree_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_result_clk[slot])
    );

    always_ff @(posedge slot_result_clk[slot]) begin
      total <= tree_total;
      top_found <= tree_found;
      top_position <= tree_position;
      top_quantity <= tree_quantity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      levels_received <= '0;
    end else if (tree_done) begin
      levels_received <= levels_received + 4'd1;
    end
  end

  // Read one descriptor
  assign desc_aggressor = slot_aggressor[desc_slot];
  assign desc_count = slot_count[desc_slot];
  assign desc_min_lot = slot_min_lot[desc_slot];
  assign desc_quantum = slot_quantum[desc_slot];
  assign desc_fraction = slot_fraction[desc_slot];
  assign desc_total = slot_total[desc_slot];
  assign desc_top_found = slot_top_found[desc_slot];
  assign desc_top_position = slot_top_position[desc_slot];
  assign desc_top_quantity = slot_top_quantity[desc_slot];

  // Arm the checks at a reset outside shift
  // A random start state or a scan shift can break these rules before the
  // reset reaches the unit, so nothing is checked until the local reset has
  // been low with scan_en at 0. An unknown scan_en also clears the flag. The
  // flag clears only at the first shift edge, so each check tests scan_en too.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en == 1'b0) begin
      if (!rst_n) begin
        checks_armed <= 1'b1;
      end
    end else begin
      checks_armed <= 1'b0;
    end
  end

  // Check the skid buffer never overflows
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && checks_armed) begin
      assert (fifo_count_next <= 3'(FIFO_DEPTH));
      assert (!(lb_read && pop && in_records));
    end
  end

  // Check the header fields load only with a popped header
  header_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && !(pop && !in_records)) |->
      $stable(header_kind) && $stable(header_level_ok) && $stable(header_class) && $stable(header_count)
      && $stable(header_aggressor) && $stable(header_tag) && $stable(header_min_lot)
      && $stable(header_quantum) && $stable(header_fraction) && $stable(header_slot));

  // Check the write data and the beat fields load only with a written record beat
  beat_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    $past(rst_n === 1'b1 && !(pop && in_records)) |->
      $stable(lb_write_data) && $stable(beat_first) && $stable(beat_last) && $stable(beat_slot)
      && $stable(beat_number));

  // Check each data clock runs only for the load it serves
  capture_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !(in_valid === 1'b1 && in_ready) |-> !u_capture_gate.gate_enable);

  header_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !(pop && !in_records) |-> !u_header_gate.gate_enable);

  beat_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !(pop && in_records) |-> !u_beat_gate.gate_enable);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_check
    fifo_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
      rst_n === 1'b1 && !(capture_valid && fifo_fill_index == 2'(entry)) && !(pop && entry + 1 < FIFO_DEPTH)
        |-> !g_fifo[entry].u_gate.gate_enable);
  end

  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_ring_check
    ring_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
      rst_n === 1'b1 && !(header_valid && ring_write_pointer[RING_W-1:0] == RING_W'(entry)) |-> !g_ring[entry].u_gate.gate_enable);
  end

  for (genvar slot = 0; slot < LEVEL_SLOTS; slot++) begin : g_slot_check
    slot_header_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
      rst_n === 1'b1 && !(header_valid && header_kind == KIND_LEVEL && header_level_ok && header_slot == 3'(slot))
        |-> !g_slot_header[slot].u_gate.gate_enable);

    slot_result_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
      rst_n === 1'b1 && !(tree_done && tree_slot == 3'(slot)) |-> !g_slot_result[slot].u_gate.gate_enable);
  end

  function automatic logic [RECORDS*QTY_W-1:0] record_quantities(input logic [BEAT_W-1:0] beat);
    for (int k = 0; k < RECORDS; k++) begin
      record_quantities[k*QTY_W +: QTY_W] = beat[k*RECORD_W +: QTY_W];
    end
  endfunction

endmodule
