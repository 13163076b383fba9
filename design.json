{
  "top": "bpt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/strip_capture.sv",
    "rtl/strip_buffer.sv",
    "rtl/lag_unit.sv",
    "rtl/lag_array.sv",
    "rtl/strip_reader.sv",
    "rtl/normalizer.sv",
    "rtl/peak_finder.sv",
    "rtl/correlator.sv",
    "rtl/offset_table.sv",
    "rtl/beam_table.sv",
    "rtl/prefix_adder.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/estimator.sv",
    "rtl/deflection_out.sv",
    "rtl/mbist.sv",
    "rtl/reg_file.sv",
    "rtl/cdc_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/bpt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "fab_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpt_tb",
    "files": [
      "tb/bpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=resets",
      "+test=ahb",
      "+test=stalls",
      "+test=tags",
      "+test=replay",
      "+test=closed",
      "+test=corr",
      "+test=commands",
      "+test=bases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
