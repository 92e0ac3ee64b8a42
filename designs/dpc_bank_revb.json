{
  "top": "dpc_bank",
  "files": [
    "build/eco/source/rtl/dpc_pkg.sv",
    "build/eco/source/rtl/dpc_clock_*.sv",
    "build/eco/source/rtl/dpc_sram_*.sv",
    "build/eco/source/rtl/dpc_rf_64x64.sv",
    "build/eco/source/rtl/dpc_secded_*.sv",
    "build/eco/source/rtl/dpc_bank_*.sv",
    "build/eco/source/rtl/dpc_bank.sv"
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
    "instance": "dut.u_bank0",
    "files": [
      "build/eco/source/rtl/dpc_rf_128x64.sv",
      "build/eco/source/rtl/dpc_gate_*.sv",
      "build/eco/source/rtl/dpc_walker_*.sv",
      "build/eco/source/rtl/dpc_walker.sv",
      "build/eco/source/rtl/dpc_sync.sv",
      "build/eco/source/rtl/dpc_top_*.sv",
      "build/eco/source/rtl/boreray_dpc.sv",
      "build/eco/source/tb/dpc_tb_pkg.sv",
      "build/eco/source/tb/dpc_hold_check.sv",
      "build/eco/source/tb/dpc_axi_master.sv",
      "build/eco/source/tb/dpc_l2_model.sv",
      "build/eco/source/tb/dpc_launch_driver.sv",
      "build/eco/source/tb/dpc_sload_driver.sv",
      "build/eco/source/tb/dpc_ref_model.sv",
      "build/eco/source/tb/boreray_dpc_tb.sv"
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
  "model": "build/eco/source/tb/dpc_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_32x46",
      "model": "build/eco/source/models/fakeram_32x46.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "build/eco/source/models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco/source/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_bank.cfg.tcl",
    "sdc": [
      "constraints/dpc_bank.flow.sdc"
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
