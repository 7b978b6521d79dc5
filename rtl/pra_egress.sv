// Fill egress
module pra_egress
  import pra_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // fill stream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_W-1:0]     out_data,

  // packet ring
  input  logic                  ring_valid,
  input  logic                  ring_level,
  input  logic [95:0]           ring_word,
  output logic                  ring_pop,

  // level progress
  input  logic [3:0]            levels_done,
  output logic [3:0]            levels_released,

  // level results, one entry per level parity
  input  logic [2*AGG_W-1:0]    result_filled,
  input  logic [2*AGG_W-1:0]    result_total,
  input  logic [2*16-1:0]       result_passes,
  input  logic [2*QTY_W-1:0]    result_grant,
  input  logic [2*8-1:0]        result_position,
  input  logic [1:0]            result_present,
  input  logic [2*AGG_W-1:0]    result_residue,

  // fill-output banks
  output logic [1:0]            fb_read,
  output logic [5:0]            fb_address,
  input  logic [2*BEAT_W-1:0]   fb_read_data
);

  localparam int FIFO_DEPTH = 4;
  localparam int ROW_INDEX_W = $clog2(ROWS_PER_LEVEL);

  typedef enum logic [1:0] {
    EGRESS_IDLE,
    EGRESS_ANSWER,
    EGRESS_HEADER,
    EGRESS_RECORDS
  } egress_state_t;

  egress_state_t state;
  logic [95:0] packet_word;
  logic [ROW_INDEX_W-1:0] rows_last;
  logic [ROW_INDEX_W-1:0] read_row;
  logic parity;
  logic level_ready;
  logic credit;
  logic beat_go;
  logic read_go;
  logic [BEAT_W-1:0] beat;

  logic bank_read;
  logic bank_return;
  logic read_bank;
  logic return_bank;

  wire [BEAT_W-1:0] fifo_data [FIFO_DEPTH];
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [2:0] fifo_count;
  logic fifo_write;
  logic [BEAT_W-1:0] fifo_write_data;
  logic advance;
  logic fifo_pop;

  // gated clocks
  logic packet_clk;
  logic out_clk;
  logic fifo_clk [FIFO_DEPTH];

  // Leave room for every beat already on its way
  assign credit = fifo_count + 3'(bank_read) + 3'(bank_return) < 3'(FIFO_DEPTH);
  assign parity = levels_released[0];
  assign level_ready = levels_done != levels_released;

  // A header or answer waits for the last fill-bank beat of the packet before it.
  assign beat_go = credit && !bank_read && !bank_return
                && (state == EGRESS_ANSWER || (state == EGRESS_HEADER && level_ready));
  assign read_go = credit && state == EGRESS_RECORDS;
  assign ring_pop = state == EGRESS_IDLE && ring_valid;

  // Step through the packets in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EGRESS_IDLE;
      levels_released <= '0;
    end else begin
      case (state)
        EGRESS_IDLE: begin
          if (ring_valid) begin
            state <= ring_level ? EGRESS_HEADER : EGRESS_ANSWER;
          end
        end
        EGRESS_ANSWER: begin
          if (beat_go) begin
            state <= EGRESS_IDLE;
          end
        end
        EGRESS_HEADER: begin
          if (beat_go) begin
            state <= EGRESS_RECORDS;
          end
        end
        EGRESS_RECORDS: begin
          if (read_go && read_row == rows_last) begin
            levels_released <= levels_released + 4'd1;
            state <= EGRESS_IDLE;
          end
        end
        default: begin
          state <= EGRESS_IDLE;
        end
      endcase
    end
  end

  pra_clock_gate u_packet_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ring_pop),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_word <= ring_word;
    rows_last <= ROW_INDEX_W'((ring_word[16:8] - COUNT_W'(1)) >> 3);
  end

  always_ff @(posedge clk) begin
    if (state == EGRESS_HEADER) begin
      read_row <= '0;
    end else if (read_go) begin
      read_row <= read_row + 1'b1;
    end
  end

  // Build the header or answer beat
  always_comb begin
    beat = '0;
    beat[95:0] = packet_word;
    if (state == EGRESS_HEADER) begin
      beat[119:96] = parity ? result_filled[AGG_W +: AGG_W] : result_filled[0 +: AGG_W];
      beat[143:120] = parity ? result_total[AGG_W +: AGG_W] : result_total[0 +: AGG_W];
      beat[159:144] = parity ? result_passes[16 +: 16] : result_passes[0 +: 16];
      beat[175:160] = parity ? result_grant[QTY_W +: QTY_W] : result_grant[0 +: QTY_W];
      beat[183:176] = parity ? result_position[8 +: 8] : result_position[0 +: 8];
      beat[184] = parity ? result_present[1] : result_present[0];
      beat[215:192] = parity ? result_residue[AGG_W +: AGG_W] : result_residue[0 +: AGG_W];
    end
  end

  // Read the level's fill bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_return <= 1'b0;
    end else begin
      bank_read <= read_go;
      bank_return <= bank_read;
    end
    if (read_go) begin
      fb_address <= {1'b0, read_row};
      read_bank <= parity;
    end
    return_bank <= read_bank;
  end

  assign fb_read[0] = bank_read && !read_bank;
  assign fb_read[1] = bank_read && read_bank;

  // Queue the beats ahead of the output register
  assign fifo_write = beat_go || bank_return;
  assign fifo_write_data = bank_return ? fb_read_data[return_bank*BEAT_W +: BEAT_W] : beat;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic [BEAT_W-1:0] data;

    assign fifo_data[entry] = data;

    pra_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (fifo_write && fifo_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[entry])
    );

    always_ff @(posedge fifo_clk[entry]) begin
      data <= fifo_write_data;
    end
  end

  // Drive the port from its own registers
  // out_ready reaches the output register's clock gate and the queue pointers
  // in the same cycle, which its 350 ps input budget leaves room for. The data
  // register loads only with a beat, so it holds while the queue is empty.
  assign advance = !out_valid || out_ready;
  assign fifo_pop = advance && fifo_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_pop);
      if (advance) begin
        out_valid <= fifo_count != '0;
      end
    end
  end

  pra_clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= fifo_data[fifo_read_pointer];
  end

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

  // Check the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && checks_armed) begin
      assert (fifo_count <= 3'(FIFO_DEPTH));
      assert (!(beat_go && bank_return));
    end
  end

  // Check each data clock runs only for the load it serves
  packet_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !(state == EGRESS_IDLE && ring_valid) |-> !u_packet_gate.gate_enable);

  out_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !((!out_valid || out_ready === 1'b1) && fifo_count != '0) |-> !u_out_gate.gate_enable);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_check
    fifo_gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
      rst_n === 1'b1 && !((beat_go || bank_return) && fifo_write_pointer == 2'(entry)) |-> !g_fifo[entry].u_gate.gate_enable);
  end

endmodule
