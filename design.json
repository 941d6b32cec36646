{
  "top": "sie",
  "files": [
    "rtl/sie_pkg.sv",
    "rtl/sie_sync.sv",
    "rtl/sie_reset_sync.sv",
    "rtl/sie_clock_gate.sv",
    "rtl/sie_sram_2p.sv",
    "rtl/sie_mbist_compare.sv",
    "rtl/sie_input.sv",
    "rtl/sie_hash_lane.sv",
    "rtl/sie_stager_lane.sv",
    "rtl/sie_spill_arbiter.sv",
    "rtl/sie_dispatch.sv",
    "rtl/sie_probe_pipeline.sv",
    "rtl/sie_result_packer.sv",
    "rtl/sie_pass_controller.sv",
    "rtl/sie_mbist.sv",
    "rtl/sie_registers.sv",
    "rtl/sie_ahb_slave.sv",
    "rtl/sie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sie_tb",
    "files": [
      "tb/sie_tb_pkg.sv",
      "tb/sie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=partition +seed=1",
      "+test=recursion +seed=1",
      "+test=duplicates +seed=1",
      "+test=malformed +seed=1",
      "+test=registers +seed=1",
      "+test=corereset +seed=1",
      "+test=ahbreset +seed=1",
      "+test=resets +seed=1",
      "+test=scan +seed=1",
      "+test=done +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sie_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/sie_func.sdc",
      "constraints/sie_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
