{
  "top": "riom_tpu",
  "files": [
    "rtl/tpu_sync.sv",
    "rtl/tpu_reset_sync.sv",
    "rtl/tpu_clock_gate.sv",
    "rtl/tpu_clock_mux.sv",
    "rtl/tpu_sram_2p.sv",
    "rtl/tpu_stamp_select.sv",
    "rtl/tpu_sequencer.sv",
    "rtl/tpu_pin_unit.sv",
    "rtl/tpu_hr_unit.sv",
    "rtl/tpu_prescaler.sv",
    "rtl/tpu_engine_regs.sv",
    "rtl/tpu_pin_io.sv",
    "rtl/tpu_engine.sv",
    "rtl/tpu_capture_buffer.sv",
    "rtl/tpu_mbist.sv",
    "rtl/tpu_host_bridge.sv",
    "rtl/tpu_host_if.sv",
    "rtl/tpu_tap.sv",
    "rtl/riom_tpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_timer",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_host",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_timer_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "riom_tpu_tb",
    "files": [
      "tb/riom_tpu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=program",
      "+test=capture",
      "+test=pins",
      "+test=resets",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tpu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
