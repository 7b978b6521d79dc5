{
  "top": "batfish_pra",
  "files": [
    "build/batfish_pra_eco2/src/rtl/pra_pkg.sv",
    "build/batfish_pra_eco2/src/rtl/pra_clock_gate.sv",
    "build/batfish_pra_eco2/src/rtl/pra_reset_tree.sv",
    "build/batfish_pra_eco2/src/rtl/pra_md_pipe.sv",
    "build/batfish_pra_eco2/src/rtl/pra_lb_bank.sv",
    "build/batfish_pra_eco2/src/rtl/pra_ab_bank.sv",
    "build/batfish_pra_eco2/src/rtl/pra_fb_bank.sv",
    "build/batfish_pra_eco2/src/rtl/pra_serial_div.sv",
    "build/batfish_pra_eco2/src/rtl/pra_recip.sv",
    "build/batfish_pra_eco2/src/rtl/pra_mul_low.sv",
    "build/batfish_pra_eco2/src/rtl/pra_mul_fixed.sv",
    "build/batfish_pra_eco2/src/rtl/pra_lane.sv",
    "build/batfish_pra_eco2/src/rtl/pra_residue.sv",
    "build/batfish_pra_eco2/src/rtl/pra_class_table.sv",
    "build/batfish_pra_eco2/src/rtl/pra_prefix_tree.sv",
    "build/batfish_pra_eco2/src/rtl/pra_ingress.sv",
    "build/batfish_pra_eco2/src/rtl/pra_sequencer.sv",
    "build/batfish_pra_eco2/src/rtl/pra_egress.sv",
    "build/batfish_pra_eco2/src/rtl/batfish_pra.sv"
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
      "build/batfish_pra_eco2/src/tb/pra_tb_pkg.sv",
      "build/batfish_pra_eco2/src/tb/batfish_pra_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/batfish_pra_eco2/src/tests/cases"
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
      "+test=cases +cases=build/batfish_pra_eco2/src/tests/cases/eco2",
      "+test=workload +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/batfish_pra_eco2/src/model/batfish_pra.py",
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
