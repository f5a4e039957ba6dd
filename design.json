{
  "top": "blackcap_mdc",
  "files": [
    "rtl/common/mdc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x128.sv",
    "rtl/common/sram_1p_64x256.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/quad/fab_rd_port.sv",
    "rtl/quad/fab_wr_port.sv",
    "rtl/quad/load_xbar.sv",
    "rtl/quad/mdc_quadrant.sv",
    "rtl/quad/quad_bist.sv",
    "rtl/quad/store_xbar.sv",
    "rtl/top/agu_load.sv",
    "rtl/top/agu_store.sv",
    "rtl/top/blackcap_mdc.sv",
    "rtl/top/chunk_walker.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/noc_port.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/reg_port_core.sv",
    "rtl/top/reg_port_fab.sv",
    "rtl/top/req_arb.sv",
    "rtl/top/revision_tie.sv",
    "rtl/top/rsp_steer.sv",
    "rtl/top/store_stage.sv",
    "rtl/top/tap_ctrl.sv",
    "rtl/top/tap_flop.sv",
    "rtl/top/thread_seq.sv",
    "rtl/top/txn_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blackcap_mdc_tb",
    "files": [
      "model/mdc_ref_model.sv",
      "tb/mdc_scoreboard.sv",
      "tb/mdc_noc_stop.sv",
      "tb/mdc_reg_driver.sv",
      "tb/mdc_fab_agent.sv",
      "tb/mdc_tap_driver.sv",
      "tb/blackcap_mdc_tb.sv"
    ],
    "inc": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=unaligned_loads",
      "+test=unaligned_stores",
      "+test=strided",
      "+test=packed",
      "+test=ordering",
      "+test=credits",
      "+test=resets_core",
      "+test=resets_fab",
      "+test=mbist",
      "+test=tap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "mdc_quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blackcap_mdc.cfg.tcl",
    "sdc": [
      "constraints/blackcap_mdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_4k_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CoRAM: An In-Fabric Memory Architecture for FPGA-based Computing",
      "Prototype and Evaluation of the CoRAM Memory Architecture for FPGA-Based Computing"
    ]
  }
}
