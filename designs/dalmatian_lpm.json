{
  "top": "dalmatian_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_register_copy.sv",
    "rtl/lpm_sram_bucket.sv",
    "rtl/lpm_sram_node.sv",
    "rtl/lpm_bank_scheduler.sv",
    "rtl/lpm_coded_array.sv",
    "rtl/lpm_group.sv",
    "rtl/lpm_root.sv",
    "rtl/lpm_event_toggle.sv",
    "rtl/lpm_request_stage.sv",
    "rtl/lpm_update_engine.sv",
    "rtl/lpm_ahb_slave.sv",
    "rtl/lpm_fanout_station.sv",
    "rtl/lpm_merge_station.sv",
    "rtl/lpm_result_merge.sv",
    "rtl/lpm_update_station.sv",
    "rtl/dalmatian_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dalmatian_lpm_tb",
    "files": [
      "model/lpm_ref_model.sv",
      "tb/lpm_bench_pkg.sv",
      "tb/dalmatian_lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=banks +seed=2",
      "+test=updates +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=ahb +seed=7",
      "+test=drops +seed=8",
      "+test=scan +seed=9",
      "+test=protocol +seed=10",
      "+test=lengths +seed=11",
      "+test=bypass +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "lpm_root",
    "lpm_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dalmatian_lpm/config.mk",
    "sdc": [
      "flow/constraints/dalmatian_lpm.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}