{
  "top": "rte",
  "files": [
    "rtl/rte_clock_gate.sv",
    "rtl/rte_sram.sv",
    "rtl/rte_reset.sv",
    "rtl/rte_bist.sv",
    "rtl/rte_bank_cmd.sv",
    "rtl/rte_bank.sv",
    "rtl/rte_link_queue.sv",
    "rtl/rte_ingress.sv",
    "rtl/rte_tracker.sv",
    "rtl/rte_bank_select.sv",
    "rtl/rte_merge_a.sv",
    "rtl/rte_merge_b.sv",
    "rtl/rte_egress.sv",
    "rtl/rte.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rte_tb",
    "files": ["tb/rte_tb_pkg.sv", "tb/rte_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=reorder",
      "+test=rerequest",
      "+test=config",
      "+test=banks",
      "+test=credits",
      "+test=reset",
      "+test=bist",
      "+test=latency",
      "+test=workload",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rte_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/rte_setup.tcl", "sdc": ["constraints/rte_func.sdc", "constraints/rte_clock.sdc", "constraints/rte_ports.sdc"]},
  "goal": {"figure": "headers_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
