{
  "top": "boreray_dpc",
  "files": [
    "build/eco/source/rtl/dpc_pkg.sv",
    "build/eco/source/rtl/dpc_clock_*.sv",
    "build/eco/source/rtl/dpc_sram_*.sv",
    "build/eco/source/rtl/dpc_rf_*.sv",
    "build/eco/source/rtl/dpc_secded_*.sv",
    "build/eco/source/rtl/dpc_bank_*.sv",
    "build/eco/source/rtl/dpc_bank.sv",
    "build/eco/source/rtl/dpc_gate_*.sv",
    "build/eco/source/rtl/dpc_walker_*.sv",
    "build/eco/source/rtl/dpc_walker.sv",
    "build/eco/source/rtl/dpc_sync.sv",
    "build/eco/source/rtl/dpc_top_*.sv",
    "build/eco/source/rtl/boreray_dpc.sv"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boreray_dpc_tb",
    "files": [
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
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/source/models/fakeregfile_128x64.sv"
    },
    {
      "name": "dpc_bank",
      "model": "build/eco/source/rtl/dpc_bank.sv"
    },
    {
      "name": "dpc_walker",
      "model": "build/eco/source/rtl/dpc_walker.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/boreray_dpc.cfg.tcl",
    "sdc": [
      "constraints/boreray_dpc.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_dwords_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
