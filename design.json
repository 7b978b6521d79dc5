{
  "top": "batfish_pra",
  "files": [
    "rtl/pra_pkg.sv",
    "rtl/pra_clock_gate.sv",
    "rtl/pra_reset_tree.sv",
    "rtl/pra_md_pipe.sv",
    "rtl/pra_lb_bank.sv",
    "rtl/pra_ab_bank.sv",
    "rtl/pra_fb_bank.sv",
    "rtl/pra_serial_div.sv",
    "rtl/pra_recip.sv",
    "rtl/pra_mul_low.sv",
    "rtl/pra_mul_fixed.sv",
    "rtl/pra_lane.sv",
    "rtl/pra_lane_pair.sv",
    "rtl/pra_residue.sv",
    "rtl/pra_class_table.sv",
    "rtl/pra_prefix_tree.sv",
    "rtl/pra_ingress.sv",
    "rtl/pra_sequencer.sv",
    "rtl/pra_egress.sv",
    "rtl/batfish_pra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7758,
      "target_ns": 0.7758
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "batfish_pra_tb",
    "files": [
      "tb/pra_tb_pkg.sv",
      "tb/batfish_pra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=7",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=8",
      "+test=mdbus +seed=4",
      "+test=reset +seed=5",
      "+test=residue +seed=9",
      "+test=passes",
      "+test=cases",
      "+test=workload +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/batfish_pra.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/batfish_pra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_level_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
