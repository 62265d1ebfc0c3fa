{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_reset_sync.sv",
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
    "rtl/lsq_bank.sv",
    "rtl/lsq_top_arbiter.sv",
    "rtl/lsq_top_issue.sv",
    "rtl/lsq_top_rob.sv",
    "rtl/lsq_top_verdict.sv",
    "rtl/lsq_top_forward.sv",
    "rtl/lsq_top_resolver.sv",
    "rtl/lsq_top_counter.sv",
    "rtl/lsq_top_csr.sv",
    "rtl/lsq_revision.sv",
    "rtl/lsq_top_apb.sv",
    "rtl/lsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lsq_tb",
    "files": ["tb/lsq_tb_pkg.sv", "tb/lsq_ref_model.sv", "tb/lsq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed,eviction_hold_load,eviction_hold_store,head_two_sets,head_replay_two,hold_flush_end",
      "+test=flush",
      "+test=filter,revision,ctrl_bits,freeze_reset,count_freeze",
      "+test=reset,core_reset_view",
      "+test=handshake_core",
      "+test=handshake_apb",
      "+test=apb",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": ["lsq_bank", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lsq_top.cfg.tcl", "sdc": ["constraints/lsq_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
