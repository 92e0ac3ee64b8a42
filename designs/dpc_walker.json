{
  "top": "dpc_walker",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/dpc_rf_*.sv",
    "rtl/dpc_gate_*.sv",
    "rtl/dpc_walker_*.sv",
    "rtl/dpc_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "boreray_dpc_tb",
    "instance": "dut.u_walker",
    "files": [
      "rtl/dpc_clock_*.sv",
      "rtl/dpc_sram_*.sv",
      "rtl/dpc_secded_*.sv",
      "rtl/dpc_bank_*.sv",
      "rtl/dpc_bank.sv",
      "rtl/dpc_sync.sv",
      "rtl/dpc_top_*.sv",
      "rtl/boreray_dpc.sv",
      "tb/dpc_tb_pkg.sv",
      "tb/dpc_hold_check.sv",
      "tb/dpc_axi_master.sv",
      "tb/dpc_l2_model.sv",
      "tb/dpc_launch_driver.sv",
      "tb/dpc_sload_driver.sv",
      "tb/dpc_ref_model.sv",
      "tb/boreray_dpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=mixed +seed=2",
      "+test=misses +seed=3",
      "+test=same_set +seed=4",
      "+test=launch +seed=5",
      "+test=errors +seed=6",
      "+test=invalidate +seed=7",
      "+test=resets +seed=8",
      "+test=replay +seed=9",
      "+test=registers +seed=10",
      "+test=scenarios +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpc_ref_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_walker.cfg.tcl",
    "sdc": [
      "constraints/dpc_walker.flow.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
