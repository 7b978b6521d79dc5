// Level-bank probe of the comparison bench
module batfish_pra_bank_probe #(
  parameter int WIDTH = 32
);

  // Report this SRAM instance to the bench
  initial batfish_pra_compare_tb.count_level_bank($sformatf("%m"), WIDTH);

endmodule
