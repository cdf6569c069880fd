{
  "top": "xeng_tile",
  "files": [
    "rtl/common/xeng_pkg.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/tile/tile_ingress.sv",
    "rtl/tile/cmac_lane.sv",
    "rtl/tile/cmac_array.sv",
    "rtl/tile/bank_slice.sv",
    "rtl/tile/bank_ctrl.sv",
    "rtl/tile/dump_stream.sv",
    "rtl/tile/xeng_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xeng_tb",
    "files": [
      "rtl/top/sample_fanout.sv",
      "rtl/top/integ_ctrl.sv",
      "rtl/top/cascade.sv",
      "rtl/top/egress_arb.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/cfg_cdc.sv",
      "rtl/top/xeng_top.sv",
      "tb/xeng_model_pkg.sv",
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=stalls +seed=3",
      "+test=stalls +seed=4",
      "+test=l3 +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=7",
      "+test=sweep +seed=8",
      "+test=restart +seed=9",
      "+test=config +seed=10",
      "+test=frame +seed=11",
      "+test=stop_idle +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xeng_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xeng_tile.tcl",
    "sdc": [
      "constraints/xeng_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmacs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
