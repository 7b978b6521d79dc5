// batfish-pra pro-rata fill engine

// Lane count of the level, eight unless its design file sets another
`ifndef PRA_LANES
`define PRA_LANES 8
`endif

// Level-bank word width of the level, 32 bits unless its design file sets 64
`ifndef PRA_LB_WIDTH
`define PRA_LB_WIDTH 32
`endif

module batfish_pra
  import pra_pkg::*;
#(
  parameter int LANES = `PRA_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [BEAT_W-1:0]      in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [BEAT_W-1:0]      out_data,

  input  logic                   md_in_valid,
  input  logic [MD_W-1:0]        md_in_data,
  output logic                   md_out_valid,
  output logic [MD_W-1:0]        md_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RESET_INGRESS = 0;
  localparam int RESET_SEQUENCER = 1;
  localparam int RESET_EGRESS = 2;
  localparam int RESET_RECIP = 3;
  localparam int RESET_RESIDUE = 4;
  localparam int RESET_MARKET = 5;
  localparam int RESET_LANE = 6;
  localparam int RESET_COPIES = RESET_LANE + LANES;
  localparam int ROW_W = RECORDS * QTY_W;
  localparam int LB_WIDTH = `PRA_LB_WIDTH;
  localparam int NARROW_BANKS = LB_WIDTH == 32 ? RECORDS : 0;
  localparam int WIDE_BANKS = LB_WIDTH == 64 ? RECORDS / 2 : 0;

  // One lane serves one record of a row, or two in turn at four lanes.
  if (LANES != RECORDS && LANES != RECORDS / 2) begin : g_lanes_unsupported
    $error("batfish_pra supports LANES = %0d or %0d only, not %0d", RECORDS, RECORDS / 2, LANES);
  end

  // Wide level banks serve four lanes only, one bank a lane.
  if (!(LB_WIDTH == 32 || (LB_WIDTH == 64 && LANES == RECORDS / 2))) begin : g_lb_width_unsupported
    $error("batfish_pra takes 64-bit level banks at LANES = %0d only, and 32-bit ones otherwise, not %0d at %0d",
      RECORDS / 2, LB_WIDTH, LANES);
  end

  logic [RESET_COPIES-1:0] local_rst_n;

  // level banks
  logic lb_enable;
  logic lb_write;
  logic [7:0] lb_address;
  logic [BEAT_W-1:0] lb_write_data;
  logic [RECORDS*32-1:0] lb_read_data;
  logic lb_read;
  logic [7:0] lb_read_address;

  // descriptors and progress
  logic [2:0] desc_slot;
  logic [AGG_W-1:0] desc_aggressor;
  logic [COUNT_W-1:0] desc_count;
  logic [QTY_W-1:0] desc_min_lot;
  logic [QTY_W-1:0] desc_quantum;
  logic [FRAC_W-1:0] desc_fraction;
  logic [AGG_W-1:0] desc_total;
  logic desc_top_found;
  logic [7:0] desc_top_position;
  logic [QTY_W-1:0] desc_top_quantity;
  logic [3:0] levels_received;
  logic [3:0] levels_done;
  logic [3:0] levels_released;

  // packet ring
  logic ring_valid;
  logic ring_level;
  logic [95:0] ring_word;
  logic ring_pop;

  // level results
  logic [2*AGG_W-1:0] result_filled;
  logic [2*AGG_W-1:0] result_total;
  logic [2*16-1:0] result_passes;
  logic [2*QTY_W-1:0] result_grant;
  logic [2*8-1:0] result_position;
  logic [1:0] result_present;
  logic [2*AGG_W-1:0] result_residue;

  // reciprocal unit
  logic recip_start;
  logic recip_busy;
  logic [AGG_W-1:0] recip_aggressor;
  logic [AGG_W-1:0] recip_total;
  logic recip_top_present;
  logic [QTY_W-1:0] recip_top_quantity;
  logic [FRAC_W-1:0] recip_fraction;
  logic recip_done;
  logic recip_fill_all;
  logic [QTY_W-1:0] recip_top_grant;
  logic [AGG_W-1:0] recip_rem_aggressor;
  logic [AGG_W-1:0] recip_rem_total;
  logic [RATIO_W-1:0] recip_ratio;

  // lanes
  logic lane_active;
  logic lane_valid;
  logic [RECORDS-1:0] lane_top;
  logic [QTY_W-1:0] lane_top_grant;
  logic [AGG_W-1:0] lane_rem_aggressor;
  logic [AGG_W-1:0] lane_rem_total;
  logic [RATIO_W-1:0] lane_ratio;
  logic [QTY_W-1:0] lane_min_lot;
  logic lane_fill_all;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES*QTY_W-1:0] lane_fill;
  logic [LANES*SLOT_W-1:0] lane_slot;
  logic [LANES-1:0] lane_open;

  // lane pairs
  logic pair_valid;
  logic [LANES*32-1:0] pair_record;
  logic [LANES-1:0] pair_top;
  logic [LANES-1:0] pair_fill_valid;
  logic [ROW_W-1:0] pair_fill_row;
  logic [RECORDS*SLOT_W-1:0] pair_slot_row;
  logic [RECORDS-1:0] pair_open_row;

  // residue unit
  logic residue_start;
  logic [AGG_W-1:0] residue_value;
  logic [AGG_W-1:0] residue_rounds;
  logic [QTY_W-1:0] residue_quantum;
  logic residue_ready;
  logic residue_row_valid;
  logic [ROW_W-1:0] residue_row_quantity;
  logic [ROW_W-1:0] residue_row_fill;
  logic [63:0] residue_row_payload;
  logic residue_out_valid;
  logic [ROW_W-1:0] residue_out_fill;
  logic [63:0] residue_out_payload;
  logic [AGG_W-1:0] residue_left;
  logic [8:0] residue_open;

  // allocation and fill-output banks
  logic [1:0] ab_enable;
  logic [1:0] ab_write;
  logic [2*8-1:0] ab_address;
  logic [ROW_W-1:0] ab_write_data;
  logic [2*ROW_W-1:0] ab_read_data;
  logic [1:0] fb_write;
  logic [5:0] fb_write_address;
  logic [BEAT_W-1:0] fb_write_data;
  logic [1:0] fb_read;
  logic [5:0] fb_read_address;
  logic [2*BEAT_W-1:0] fb_read_data;

  // Distribute the reset
  pra_reset_tree #(
    .COPIES (RESET_COPIES)
  ) u_reset_tree (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_n_out (local_rst_n)
  );

  // Pass the market-data bus through
  pra_md_pipe u_md_pipe (
    .clk       (clk),
    .rst_n     (local_rst_n[RESET_MARKET]),
    .scan_en   (scan_en),
    .in_valid  (md_in_valid),
    .in_data   (md_in_data),
    .out_valid (md_out_valid),
    .out_data  (md_out_data)
  );

  // Take packets in
  pra_ingress u_ingress (
    .clk               (clk),
    .rst_n             (local_rst_n[RESET_INGRESS]),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .lb_read           (lb_read),
    .lb_read_address   (lb_read_address),
    .lb_enable         (lb_enable),
    .lb_write          (lb_write),
    .lb_address        (lb_address),
    .lb_write_data     (lb_write_data),
    .desc_slot         (desc_slot),
    .desc_aggressor    (desc_aggressor),
    .desc_count        (desc_count),
    .desc_min_lot      (desc_min_lot),
    .desc_quantum      (desc_quantum),
    .desc_fraction     (desc_fraction),
    .desc_total        (desc_total),
    .desc_top_found    (desc_top_found),
    .desc_top_position (desc_top_position),
    .desc_top_quantity (desc_top_quantity),
    .levels_received   (levels_received),
    .levels_released   (levels_released),
    .ring_valid        (ring_valid),
    .ring_level        (ring_level),
    .ring_word         (ring_word),
    .ring_pop          (ring_pop)
  );

  // Hold the levels, one 32-bit bank per record of a row
  for (genvar lane = 0; lane < NARROW_BANKS; lane++) begin : g_level_bank
    pra_lb_bank u_level_bank (
      .clk   (clk),
      .ce    (lb_enable),
      .we    (lb_write),
      .addr  (lb_address),
      .wdata (lb_write_data[lane*32 +: 32]),
      .rdata (lb_read_data[lane*32 +: 32])
    );
  end

  // Or one 64-bit bank per lane, records 2j and 2j+1 of a row in its low and high halves
  if (WIDE_BANKS > 0) begin : g_level_wide
    for (genvar lane = 0; lane < WIDE_BANKS; lane++) begin : g_bank
      pra_lb_bank_wide u_level_bank (
        .clk   (clk),
        .ce    (lb_enable),
        .we    (lb_write),
        .addr  (lb_address),
        .wdata (lb_write_data[lane*64 +: 64]),
        .rdata (lb_read_data[lane*64 +: 64])
      );
    end
  end

  // Run the passes
  pra_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (local_rst_n[RESET_SEQUENCER]),
    .scan_en              (scan_en),
    .desc_slot            (desc_slot),
    .desc_aggressor       (desc_aggressor),
    .desc_count           (desc_count),
    .desc_min_lot         (desc_min_lot),
    .desc_quantum         (desc_quantum),
    .desc_fraction        (desc_fraction),
    .desc_total           (desc_total),
    .desc_top_found       (desc_top_found),
    .desc_top_position    (desc_top_position),
    .desc_top_quantity    (desc_top_quantity),
    .levels_received      (levels_received),
    .levels_released      (levels_released),
    .levels_done          (levels_done),
    .result_filled        (result_filled),
    .result_total         (result_total),
    .result_passes        (result_passes),
    .result_grant         (result_grant),
    .result_position      (result_position),
    .result_present       (result_present),
    .result_residue       (result_residue),
    .lb_read              (lb_read),
    .lb_read_address      (lb_read_address),
    .lb_read_data         (lb_read_data),
    .recip_start          (recip_start),
    .recip_aggressor      (recip_aggressor),
    .recip_total          (recip_total),
    .recip_top_present    (recip_top_present),
    .recip_top_quantity   (recip_top_quantity),
    .recip_fraction       (recip_fraction),
    .recip_done           (recip_done),
    .recip_fill_all       (recip_fill_all),
    .recip_top_grant      (recip_top_grant),
    .recip_rem_aggressor  (recip_rem_aggressor),
    .recip_rem_total      (recip_rem_total),
    .recip_ratio          (recip_ratio),
    .lane_active          (lane_active),
    .lane_valid           (lane_valid),
    .lane_top             (lane_top),
    .lane_top_grant       (lane_top_grant),
    .lane_rem_aggressor   (lane_rem_aggressor),
    .lane_rem_total       (lane_rem_total),
    .lane_ratio           (lane_ratio),
    .lane_min_lot         (lane_min_lot),
    .lane_fill_all        (lane_fill_all),
    .lane_out_valid       (LANES == RECORDS ? lane_out_valid : pair_fill_valid),
    .lane_fill            (LANES == RECORDS ? lane_fill : pair_fill_row),
    .lane_slot            (LANES == RECORDS ? lane_slot : pair_slot_row),
    .lane_open            (LANES == RECORDS ? lane_open : pair_open_row),
    .residue_start        (residue_start),
    .residue_value        (residue_value),
    .residue_rounds       (residue_rounds),
    .residue_quantum      (residue_quantum),
    .residue_ready        (residue_ready),
    .residue_row_valid    (residue_row_valid),
    .residue_row_quantity (residue_row_quantity),
    .residue_row_fill     (residue_row_fill),
    .residue_row_payload  (residue_row_payload),
    .residue_out_valid    (residue_out_valid),
    .residue_out_fill     (residue_out_fill),
    .residue_out_payload  (residue_out_payload),
    .residue_left         (residue_left),
    .residue_open         (residue_open),
    .ab_enable            (ab_enable),
    .ab_write             (ab_write),
    .ab_address           (ab_address),
    .ab_write_data        (ab_write_data),
    .ab_read_data         (ab_read_data),
    .fb_write             (fb_write),
    .fb_address           (fb_write_address),
    .fb_write_data        (fb_write_data)
  );

  // Form the level ratio once per level
  pra_recip u_recip (
    .clk           (clk),
    .rst_n         (local_rst_n[RESET_RECIP]),
    .scan_en       (scan_en),
    .start         (recip_start),
    .aggressor     (recip_aggressor),
    .total         (recip_total),
    .top_present   (recip_top_present),
    .top_quantity  (recip_top_quantity),
    .fraction      (recip_fraction),
    .busy          (recip_busy),
    .done          (recip_done),
    .fill_all      (recip_fill_all),
    .top_grant     (recip_top_grant),
    .rem_aggressor (recip_rem_aggressor),
    .rem_total     (recip_rem_total),
    .ratio         (recip_ratio)
  );

  // Split each row over the lanes, two records a lane, at four lanes
  if (LANES != RECORDS) begin : g_pair
    pra_lane_pair #(
      .LANES (LANES)
    ) u_lane_pair (
      .clk            (clk),
      .rst_n          (local_rst_n[RESET_SEQUENCER]),
      .scan_en        (scan_en),
      .row_valid      (lane_valid),
      .row_data       (lb_read_data),
      .row_top        (lane_top),
      .lane_valid     (pair_valid),
      .lane_record    (pair_record),
      .lane_top       (pair_top),
      .lane_out_valid (lane_out_valid),
      .lane_fill      (lane_fill),
      .lane_slot      (lane_slot),
      .lane_open      (lane_open),
      .fill_valid     (pair_fill_valid),
      .fill_row       (pair_fill_row),
      .slot_row       (pair_slot_row),
      .open_row       (pair_open_row)
    );
  end

  // Allocate the shares, one lane per record, or per bank pair at four lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pra_lane u_lane (
      .clk           (clk),
      .rst_n         (local_rst_n[RESET_LANE + lane]),
      .scan_en       (scan_en),
      .active        (lane_active),
      .in_valid      (LANES == RECORDS ? lane_valid : pair_valid),
      .quantity      (LANES == RECORDS ? lb_read_data[lane*32 +: QTY_W] : pair_record[lane*32 +: QTY_W]),
      .top           (LANES == RECORDS ? lane_top[lane] : pair_top[lane]),
      .top_grant     (lane_top_grant),
      .rem_aggressor (lane_rem_aggressor),
      .rem_total     (lane_rem_total),
      .ratio         (lane_ratio),
      .min_lot       (lane_min_lot),
      .fill_all      (lane_fill_all),
      .slot_in       (LANES == RECORDS ? lb_read_data[lane*32 + QTY_W +: SLOT_W] : pair_record[lane*32 + QTY_W +: SLOT_W]),
      .out_valid     (lane_out_valid[lane]),
      .fill          (lane_fill[lane*QTY_W +: QTY_W]),
      .slot_out      (lane_slot[lane*SLOT_W +: SLOT_W]),
      .open          (lane_open[lane])
    );
  end

  // Hand out the residue
  pra_residue u_residue (
    .clk          (clk),
    .rst_n        (local_rst_n[RESET_RESIDUE]),
    .scan_en      (scan_en),
    .start        (residue_start),
    .residue_in   (residue_value),
    .rounds       (residue_rounds),
    .quantum      (residue_quantum),
    .ready        (residue_ready),
    .row_valid    (residue_row_valid),
    .row_quantity (residue_row_quantity),
    .row_fill     (residue_row_fill),
    .row_payload  (residue_row_payload),
    .out_valid    (residue_out_valid),
    .out_fill     (residue_out_fill),
    .out_payload  (residue_out_payload),
    .residue      (residue_left),
    .open_count   (residue_open)
  );

  // Ping-pong the fills between two allocation banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_alloc_bank
    pra_ab_bank u_alloc_bank (
      .clk   (clk),
      .ce    (ab_enable[bank]),
      .we    (ab_write[bank]),
      .addr  (ab_address[bank*8 +: 8]),
      .wdata (ab_write_data),
      .rdata (ab_read_data[bank*ROW_W +: ROW_W])
    );
  end

  // Share each fill bank between pass writes and egress reads
  // Level n writes bank n mod 2 while egress reads level n-1 from the other,
  // so the two requests never meet on one bank.
  for (genvar bank = 0; bank < 2; bank++) begin : g_fill_bank
    pra_fb_bank u_fill_bank (
      .clk   (clk),
      .ce    (fb_write[bank] || fb_read[bank]),
      .we    (fb_write[bank]),
      .addr  (fb_write[bank] ? fb_write_address : fb_read_address),
      .wdata (fb_write_data),
      .rdata (fb_read_data[bank*BEAT_W +: BEAT_W])
    );
  end

  // Return the fills
  pra_egress u_egress (
    .clk             (clk),
    .rst_n           (local_rst_n[RESET_EGRESS]),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .ring_valid      (ring_valid),
    .ring_level      (ring_level),
    .ring_word       (ring_word),
    .ring_pop        (ring_pop),
    .levels_done     (levels_done),
    .levels_released (levels_released),
    .result_filled   (result_filled),
    .result_total    (result_total),
    .result_passes   (result_passes),
    .result_grant    (result_grant),
    .result_position (result_position),
    .result_present  (result_present),
    .result_residue  (result_residue),
    .fb_read         (fb_read),
    .fb_address      (fb_read_address),
    .fb_read_data    (fb_read_data)
  );

  // Leave the scan chains to the netlist
  // The chains are stitched after placement, so the ports are tied off here.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_in_unused;
  assign scan_in_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Arm the checks at a reset outside shift
  // A random start state or a scan shift can break these rules before the
  // reset reaches the unit, so nothing is checked until the local reset has
  // been low with scan_en at 0. An unknown scan_en also clears the flag. The
  // flag clears only at the first shift edge, so each check tests scan_en too.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en == 1'b0) begin
      if (!local_rst_n[RESET_RECIP]) begin
        checks_armed <= 1'b1;
      end
    end else begin
      checks_armed <= 1'b0;
    end
  end

  // Check the reciprocal unit is idle at every start
  always_ff @(posedge clk) begin
    if (local_rst_n[RESET_RECIP] && !scan_en && checks_armed && recip_start) begin
      assert (!recip_busy);
    end
  end

  // Check each lane clock runs only around the records of an allocation pass
  // The gate may open two cycles before the first record enters and must close
  // LANE_DEPTH + 2 cycles after the last, so an open cycle two edges back needs
  // a record within the 14 cycles up to now.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    gate_window : assert property (@(posedge clk)
      disable iff (local_rst_n[RESET_LANE + lane] !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
      $past(local_rst_n[RESET_LANE + lane] === 1'b1 && g_lane[lane].u_lane.u_gate.gate_enable, 2)
        |-> g_lane[lane].u_lane.in_valid || (|g_lane[lane].u_lane.valid) || (|$past(g_lane[lane].u_lane.valid, 4)));
  end

endmodule
