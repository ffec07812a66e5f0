{
  "top": "acl_slice",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_secded_enc.sv",
    "rtl/acl_secded_dec.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sram_256x128.sv",
    "rtl/acl_slice_staging.sv",
    "rtl/acl_slice_bist_log.sv",
    "rtl/acl_slice_encoder.sv",
    "rtl/acl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_tb",
    "files": [
      "rtl/acl_control_pkg.sv",
      "rtl/acl_apb.sv",
      "rtl/acl_bist.sv",
      "rtl/acl_boundary_bank.sv",
      "rtl/acl_boundary_checker.sv",
      "rtl/acl_cdc_event.sv",
      "rtl/acl_clock_mux.sv",
      "rtl/acl_control.sv",
      "rtl/acl_control_errors.sv",
      "rtl/acl_reset_sync.sv",
      "rtl/acl_result.sv",
      "rtl/acl_scrub.sv",
      "rtl/acl_search.sv",
      "rtl/acl_search_field.sv",
      "rtl/acl_sequencer.sv",
      "rtl/acl_spine.sv",
      "rtl/acl_sram_64x256.sv",
      "rtl/acl_sync.sv",
      "rtl/acl_top.sv",
      "rtl/acl_top_bist.sv",
      "rtl/acl_top_maint.sv",
      "rtl/acl_top_staging.sv",
      "tb/acl_tb_pkg.sv",
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=priority",
      "+test=scrub",
      "+test=clear",
      "+test=bist",
      "+test=boundary",
      "+test=memory_errors",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=random +seed=3",
      "+test=slots"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acl_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
