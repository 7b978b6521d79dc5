// Reset distribution tree
module pra_reset_tree #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [COPIES-1:0] rst_n_out
);

  localparam int PER_BRANCH = 8;
  localparam int BRANCHES = (COPIES + PER_BRANCH - 1) / PER_BRANCH;

  // Keep the equal copies apart, so that synthesis does not merge them into one flop
  (* keep *) logic                root;
  (* keep *) logic [BRANCHES-1:0] branch;
  (* keep *) logic [COPIES-1:0]   leaf;

  // Sample the pin, then fan out in two levels
  always_ff @(posedge clk) begin
    root <= rst_n_pin;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      branch[b] <= root;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      leaf[c] <= branch[c / PER_BRANCH];
    end
  end

  assign rst_n_out = leaf;

endmodule
