{
  "top": "mdc_quadrant",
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
    "rtl/quad/store_xbar.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "bist_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mdc_quadrant_tb",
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
      "rtl/models/fakeregfile_128x64.sv",
      "tb/mdc_quadrant_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=stores",
      "+test=resets",
      "+test=mbist",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdc_quadrant.cfg.tcl",
    "sdc": [
      "constraints/mdc_quadrant/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
