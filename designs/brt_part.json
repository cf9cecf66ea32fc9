{
  "top": "brt_part",
  "files": [
    "rtl/brt_pkg.sv",
    "rtl/brt_clkgate.sv",
    "rtl/brt_ram64x256.sv",
    "rtl/brt_patgen.sv",
    "rtl/brt_check.sv",
    "rtl/brt_accum.sv",
    "rtl/brt_edge.sv",
    "rtl/brt_inj.sv",
    "rtl/brt_chan.sv",
    "rtl/brt_part.sv"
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
    "top": "brt_tb",
    "files": [
      "rtl/brt_sync.sv",
      "rtl/brt_rst_sync.sv",
      "rtl/brt_ram256x64.sv",
      "rtl/brt_ahb.sv",
      "rtl/brt_cdc.sv",
      "rtl/brt_regs.sv",
      "rtl/brt_seq.sv",
      "rtl/brt_dqstate.sv",
      "rtl/brt_dcb.sv",
      "rtl/brt_wdb.sv",
      "rtl/brt_top.sv",
      "tb/brt_tb_pkg.sv",
      "tb/brt_tb_ctl.sv",
      "tb/brt_tb_phy.sv",
      "tb/brt_tb_wdb.sv",
      "tb/brt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=phy_reset",
      "+test=ahb_reset",
      "+test=refresh",
      "+test=contract",
      "+test=gate_open",
      "+test=window",
      "+test=load_change",
      "+test=limits",
      "+test=short"
    ],
    "timescale": "1ns/1ps",
    "seconds": 60
  },
  "spec": "doc/spec.rst",
  "model": "tb/brt_tb_phy.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_burst_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  },
  "macros": [
    {
      "name": "fakeram7_64x256",
      "count": 4,
      "model": "rtl/models/fakeram7_64x256.sv"
    }
  ],
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "flow/constraints/brt_part.sdc"
    ]
  }
}
