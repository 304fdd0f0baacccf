{
  "top": "viq",
  "files": [
    "rtl/viq_clock_gate.v",
    "rtl/viq_sram_2p.v",
    "rtl/viq_dispatch.v",
    "rtl/viq_alloc.v",
    "rtl/viq_entry.v",
    "rtl/viq_depmatrix.v",
    "rtl/viq_agematrix.v",
    "rtl/viq_payload.v",
    "rtl/viq_config.v",
    "rtl/viq.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "viq_tb",
    "files": ["tb/viq_model.sv", "tb/viq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wakeup",
      "+test=pair_age",
      "+test=wait_all,whole_result",
      "+test=port_control",
      "+test=flush_timing,flush_flushed,grant_flush",
      "+test=entry_reuse,flushed_writer,no_destination",
      "+test=reset_traffic",
      "+test=errors",
      "+test=full_rate",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/viq_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/viq.sdc"]},
  "goal": {"figure": "bench_group_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
