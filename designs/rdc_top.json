{
  "top": "rdc_top",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/lane_register.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_background.sv",
    "rtl/lane_correct.sv",
    "rtl/lane_difference.sv",
    "rtl/lane_detect.sv",
    "rtl/lane_packer.sv",
    "rtl/rdc_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/rdc_skid.sv",
    "rtl/rdc_ingress_port.sv",
    "rtl/rdc_boundary.sv",
    "rtl/rdc_merge_stage.sv",
    "rtl/rdc_merge_link.sv",
    "rtl/rdc_ingress.sv",
    "rtl/rdc_flow.sv",
    "rtl/rdc_halo.sv",
    "rtl/rdc_merge.sv",
    "rtl/rdc_sequencer.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_axi",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdc_top_tb",
    "files": [
      "tb/rdc_model.sv",
      "tb/rdc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_axi +seed=7",
      "+test=reset_both +seed=11",
      "+test=config +seed=13",
      "+test=edges +seed=17",
      "+test=geometry +seed=19",
      "+test=seams +seed=23",
      "+test=storm +seed=29",
      "+test=axi +seed=31",
      "+test=tall +seed=37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rdc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdc_top/setup.tcl",
    "sdc": [
      "constraints/rdc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
