{
  "top": "mde_tile",
  "files": [
    "rtl/common/mde_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/tile_cand_skid.sv",
    "rtl/tile/tile_bcast_fifo.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_adder_tree.sv",
    "rtl/tile/tile_rate_term.sv",
    "rtl/tile/mde_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mde_tb",
    "files": [
      "rtl/common/revision_bit.sv",
      "rtl/common/rst_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/common/sram_256x32.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/top/cfg_ahb.sv",
      "rtl/top/cfg_core.sv",
      "rtl/top/above_buf.sv",
      "rtl/top/jnd_build.sv",
      "rtl/top/src_buf.sv",
      "rtl/top/bcast.sv",
      "rtl/top/select.sv",
      "rtl/top/mde_top.sv",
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
      "+test=resets +seed=13 +period_ns=0.888",
      "+test=resets +seed=14 +period_ns=0.888",
      "+test=commit +seed=15 +period_ns=0.888",
      "+test=regs +seed=16 +period_ns=0.888",
      "+test=errors +seed=17 +period_ns=0.888",
      "+test=error_resets +seed=18 +period_ns=0.888"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mde_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mde_tile.func.sdc"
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
