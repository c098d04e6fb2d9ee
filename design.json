{
  "top": "whitecap_cce",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_sync.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_ram_2p_128x64.sv",
    "rtl/cce_ram_1p_256x128.sv",
    "rtl/cce_ram_2c_64x64.sv",
    "rtl/cce_clk_ctrl.sv",
    "rtl/cce_rx_port.sv",
    "rtl/cce_rx_buffer.sv",
    "rtl/cce_rx_decode.sv",
    "rtl/cce_txn_table.sv",
    "rtl/cce_xbar.sv",
    "rtl/cce_dir_bank.sv",
    "rtl/cce_gen.sv",
    "rtl/cce_tx_port.sv",
    "rtl/cce_log.sv",
    "rtl/cce_emu_bridge.sv",
    "rtl/cce_regs.sv",
    "rtl/whitecap_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "emu_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "emu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whitecap_cce_tb",
    "files": [
      "tb/whitecap_cce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=device",
      "+test=violations",
      "+test=conflicts",
      "+test=log_full",
      "+test=credit_stall",
      "+test=credit_timeout",
      "+test=credit_edges",
      "+test=reset_core",
      "+test=reset_emu",
      "+test=reset_all",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cce_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/whitecap_cce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dir_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory-Expansion Semantics"
    ]
  }
}
