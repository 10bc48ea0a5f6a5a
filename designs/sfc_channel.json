{
  "top": "sfc_channel",
  "files": [
    "rtl/sfc_clock_gate.sv",
    "rtl/sfc_sync.sv",
    "rtl/sfc_bank.sv",
    "rtl/sfc_lane.sv",
    "rtl/sfc_replica.sv",
    "rtl/sfc_lms.sv",
    "rtl/sfc_channel_ctrl.sv",
    "rtl/sfc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sfc_tb",
    "files": [
      "rtl/sfc_tracker.sv",
      "rtl/sfc_sample_in.sv",
      "rtl/sfc_axi_slave.sv",
      "rtl/sfc_regs.sv",
      "rtl/sfc_mbist.sv",
      "rtl/sfc_clock_reset.sv",
      "rtl/sfc_distribution.sv",
      "rtl/ramus_sfc.sv",
      "tb/sfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=full_load",
      "+test=read",
      "+test=idle",
      "+test=table",
      "+test=resets",
      "+test=hazards",
      "+test=errors",
      "+test=random",
      "+test=mbist_pin",
      "+test=mbist_reg",
      "+test=mbist_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfc_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  }
}
