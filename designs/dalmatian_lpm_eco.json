{
  "top": "dalmatian_lpm",
  "files": [
    "build/eco/src/rtl/lpm_pkg.sv",
    "build/eco/src/rtl/lpm_sync.sv",
    "build/eco/src/rtl/lpm_clock_gate.sv",
    "build/eco/src/rtl/lpm_register_copy.sv",
    "build/eco/src/rtl/lpm_sram_bucket.sv",
    "build/eco/src/rtl/lpm_sram_node.sv",
    "build/eco/src/rtl/lpm_bank_scheduler.sv",
    "build/eco/src/rtl/lpm_coded_array.sv",
    "build/eco/src/rtl/lpm_group.sv",
    "build/eco/src/rtl/lpm_root.sv",
    "build/eco/src/rtl/lpm_event_toggle.sv",
    "build/eco/src/rtl/lpm_request_stage.sv",
    "build/eco/src/rtl/lpm_update_engine.sv",
    "build/eco/src/rtl/lpm_ahb_slave.sv",
    "build/eco/src/rtl/lpm_fanout_station.sv",
    "build/eco/src/rtl/lpm_merge_station.sv",
    "build/eco/src/rtl/lpm_result_merge.sv",
    "build/eco/src/rtl/lpm_update_station.sv",
    "build/eco/src/rtl/dalmatian_lpm.sv"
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
      "build/eco/src/model/lpm_ref_model.sv",
      "build/eco/src/tb/lpm_bench_pkg.sv",
      "build/eco/src/tb/dalmatian_lpm_tb.sv"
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
  "model": "build/eco/src/model/lpm_ref_model.sv",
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
