// Product-class table
module pra_class_table
  import pra_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write,
  input  logic [3:0]        write_class,
  input  logic [QTY_W-1:0]  write_min_lot,
  input  logic [QTY_W-1:0]  write_quantum,
  input  logic [FRAC_W-1:0] write_fraction,

  input  logic [3:0]        read_class,
  output logic [QTY_W-1:0]  read_min_lot,
  output logic [QTY_W-1:0]  read_quantum,
  output logic [FRAC_W-1:0] read_fraction
);

  logic table_clk;
  logic [QTY_W-1:0] min_lot [CLASSES];
  logic [QTY_W-1:0] quantum [CLASSES];
  logic [FRAC_W-1:0] fraction [CLASSES];

  // Gate the table clock
  // The gate also opens while the local reset is low, so the defaults load
  // even when no configuration packet ever arrives.
  pra_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Load defaults or write one entry
  always_ff @(posedge table_clk) begin
    for (int entry = 0; entry < CLASSES; entry++) begin
      if (!rst_n) begin
        min_lot[entry] <= QTY_W'(1);
        quantum[entry] <= QTY_W'(1);
        fraction[entry] <= '0;
      end else if (write && write_class == 4'(entry)) begin
        min_lot[entry] <= write_min_lot;
        quantum[entry] <= write_quantum;
        fraction[entry] <= write_fraction;
      end
    end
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

  // Check the table clock runs only for a write
  gate_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed)
    rst_n === 1'b1 && !write |-> !u_gate.gate_enable);

  // Read one entry
  assign read_min_lot = min_lot[read_class];
  assign read_quantum = quantum[read_class];
  assign read_fraction = fraction[read_class];

endmodule
