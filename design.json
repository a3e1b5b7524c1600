{
  "top": "mde_top",
  "files": [
    "rtl/common/mde_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/revision_bit.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/tile/tile_cand_skid.sv",
    "rtl/tile/tile_bcast_fifo.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_adder_tree.sv",
    "rtl/tile/tile_rate_term.sv",
    "rtl/tile/mde_tile.sv",
    "rtl/top/cfg_ahb.sv",
    "rtl/top/cfg_core.sv",
    "rtl/top/above_buf.sv",
    "rtl/top/jnd_build.sv",
    "rtl/top/src_buf.sv",
    "rtl/top/bcast.sv",
    "rtl/top/select.sv",
    "rtl/top/mde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mde_tb",
    "files": [
      "model/mde_model_pkg.sv",
      "tb/mde_stim_pkg.sv",
      "tb/mde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=empty +seed=4",
      "+test=extremes +seed=5",
      "+test=above +seed=6",
      "+test=resets +seed=7 +period_ns=0.798",
      "+test=resets +seed=8 +period_ns=0.798",
      "+test=commit +seed=9 +period_ns=0.798",
      "+test=regs +seed=10 +period_ns=0.798",
      "+test=errors +seed=11 +period_ns=0.798",
      "+test=error_resets +seed=12 +period_ns=0.798"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mde_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "mde_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mde_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
