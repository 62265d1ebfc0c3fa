{
  "top": "lsq_bank",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sram_64x64.sv",
    "rtl/lsq_sram_128x64.sv",
    "rtl/lsq_bank_input_select.sv",
    "rtl/lsq_bank_drain_select.sv",
    "rtl/lsq_bank_entries.sv",
    "rtl/lsq_bank_filter.sv",
    "rtl/lsq_bank_retire.sv",
    "rtl/lsq_bank_load_pipe.sv",
    "rtl/lsq_bank_store_pipe.sv",
    "rtl/lsq_bank_violation.sv",
    "rtl/lsq_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lsq_bank_tb",
    "files": [
      "tb/lsq_tb_pkg.sv",
      "tb/bank/lsq_bank_model.sv",
      "tb/bank/lsq_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +bank=5",
      "+test=random +seed=1 +bank=2",
      "+test=random +seed=2 +bank=5",
      "+test=random +seed=3 +bank=7",
      "+test=random +seed=4 +bank=0",
      "+test=directed +bank=2",
      "+test=flush +bank=5",
      "+test=filter +bank=2",
      "+test=reset +seed=1 +bank=5",
      "+test=sweep +bank=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bank/lsq_bank_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lsq_bank.cfg.tcl", "sdc": ["constraints/lsq_bank.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
