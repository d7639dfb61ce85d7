{
  "top": "gunsan_ogd",
  "files": [
    "rtl/ogd_sync.sv",
    "rtl/ogd_reset_sync.sv",
    "rtl/ogd_clock_gate.sv",
    "rtl/ogd_sram_grid.sv",
    "rtl/ogd_sram_bitmap.sv",
    "rtl/ogd_regs.sv",
    "rtl/ogd_cdc.sv",
    "rtl/ogd_control.sv",
    "rtl/ogd_ingress.sv",
    "rtl/ogd_decode.sv",
    "rtl/ogd_join.sv",
    "rtl/ogd_fuse.sv",
    "rtl/ogd_egress.sv",
    "rtl/ogd_warp_addr.sv",
    "rtl/ogd_bank_slice.sv",
    "rtl/ogd_interp.sv",
    "rtl/ogd_prev_fifo.sv",
    "rtl/ogd_warp_path.sv",
    "rtl/ogd_ray_step.sv",
    "rtl/ogd_walker.sv",
    "rtl/ogd_bitmap_writer.sv",
    "rtl/ogd_bitmap_bank.sv",
    "rtl/ogd_ray_ctrl.sv",
    "rtl/ogd_ray_path.sv",
    "rtl/gunsan_ogd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "gunsan_ogd_tb",
    "files": [
      "tb/gunsan_ogd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_footprint"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=normal",
      "+test=backpressure +seed=3",
      "+test=framing",
      "+test=settings,ego_frames",
      "+test=wall,ego_corners",
      "+test=reset_core,ego_reset_core,reset_edges",
      "+test=reset_ahb,ego_reset_ahb",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=commit,commit_readback",
      "+test=ahb,ego_cells",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ogd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Area Efficient First Order Polynomial Convolution Interpolation for Visual Communication Systems (Moses and Selvathi)"
    ]
  }
}
