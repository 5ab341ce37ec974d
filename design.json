{
  "top": "pastoral_otc",
  "files": [
    "rtl/otc_pkg.sv",
    "rtl/otc_reset_sync.sv",
    "rtl/otc_sync2.sv",
    "rtl/otc_clock_gate.sv",
    "rtl/otc_iso_clamp.sv",
    "rtl/otc_sram_256x64.sv",
    "rtl/otc_ingress.sv",
    "rtl/otc_page_tlb.sv",
    "rtl/otc_large_tlb.sv",
    "rtl/otc_tlb_resolve.sv",
    "rtl/otc_payload_pipe.sv",
    "rtl/otc_own_cache.sv",
    "rtl/otc_own_resolve.sv",
    "rtl/otc_check.sv",
    "rtl/otc_own_walker.sv",
    "rtl/otc_mbist_compare.sv",
    "rtl/otc_cc_region.sv",
    "rtl/otc_egress.sv",
    "rtl/otc_miss_queue.sv",
    "rtl/otc_page_walker.sv",
    "rtl/otc_walk_cache.sv",
    "rtl/otc_sector_port.sv",
    "rtl/otc_apb_frontend.sv",
    "rtl/otc_regbank.sv",
    "rtl/otc_fault_log.sv",
    "rtl/otc_inval_engine.sv",
    "rtl/otc_power_seq.sv",
    "rtl/otc_mbist.sv",
    "rtl/pastoral_otc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pastoral_otc_tb",
    "files": [
      "model/otc_ref_model.sv",
      "tb/pastoral_otc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=faults",
      "+test=sharing",
      "+test=inval",
      "+test=power",
      "+test=resets",
      "+test=reset_sweep",
      "+test=bist",
      "+test=backpressure",
      "+test=parity +fakeram_flip=8000:40:0:15:u_ram",
      "+test=blocked"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/otc_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pastoral_otc_func_cc_on.sdc"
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
