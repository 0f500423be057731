{
  "top": "field_regulator",
  "files": [
    "rtl/adc_capture.v",
    "rtl/ahb_bridge.v",
    "rtl/async_fifo.v",
    "rtl/cic_interpolator.v",
    "rtl/clear_handshake.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/complex_multiplier.v",
    "rtl/ff_sequencer.v",
    "rtl/field_regulator.v",
    "rtl/memory_arbiter.v",
    "rtl/observer_engine.v",
    "rtl/observer_state.v",
    "rtl/occ.v",
    "rtl/output_scheduler.v",
    "rtl/register_file.v",
    "rtl/reset_sync.v",
    "rtl/saturate.v",
    "rtl/sync_bit.v",
    "rtl/table_memory.v",
    "rtl/test_clock_mux.v",
    "rtl/update_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_dac",
      "period_ns": 5.303,
      "target_ns": 5.303
    },
    {
      "port": "clk_adc",
      "period_ns": 10.606,
      "target_ns": 10.606
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "field_regulator_tb",
    "files": [
      "tb/regulator_model.sv",
      "tb/cavity_model.sv",
      "tb/field_regulator_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=frames",
      "+test=host",
      "+test=limits",
      "+test=phases",
      "+test=loop",
      "+test=scan",
      "+test=tables",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/regulator_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}