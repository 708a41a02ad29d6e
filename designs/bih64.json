{
  "top": "bih64",
  "files": [
    "rtl/bih_sync.sv",
    "rtl/bih_reset_sync.sv",
    "rtl/bih_clock_gate.sv",
    "rtl/bih_passthru.sv",
    "rtl/bih_sram_256x32.sv",
    "rtl/bih_sram_128x64.sv",
    "rtl/bih_regfile_32x46.sv",
    "rtl/bih_regs.sv",
    "rtl/bih_conflict.sv",
    "rtl/bih_snoop_index.sv",
    "rtl/bih_snoop_pick.sv",
    "rtl/bih_snoop.sv",
    "rtl/bih_credit_return.sv",
    "rtl/bih_usage_count.sv",
    "rtl/bih_set_hash.sv",
    "rtl/bih_host_queue.sv",
    "rtl/bih_ingress.sv",
    "rtl/bih_tracker.sv",
    "rtl/bih_egress.sv",
    "rtl/bih.sv",
    "rtl/bih64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bih_tb",
    "files": [
      "tb/bih_ref.sv",
      "tb/bih_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=conflicts",
      "+test=limits",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=passthru",
      "+test=mixed +seed=1",
      "+test=quiet_time"
    ],
    "defines": {
      "BIH_DUT": "bih64"
    }
  },
  "spec": "doc/spec.rst",
  "model": "tb/bih_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bih_func.sdc"
    ]
  },
  "goal": {
    "figure": "msgs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}