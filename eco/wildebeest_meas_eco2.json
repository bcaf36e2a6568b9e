{
  "top": "wildebeest_meas",
  "files": [
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sram_128x64.sv",
    "build/eco2/src/rtl/regfile_64x64.sv",
    "build/eco2/src/rtl/tone_ingress.sv",
    "build/eco2/src/rtl/tone_channel.sv",
    "build/eco2/src/rtl/tone_buffer.sv",
    "build/eco2/src/rtl/seq_gen.sv",
    "build/eco2/src/rtl/descrambler.sv",
    "build/eco2/src/rtl/threshold_unit.sv",
    "build/eco2/src/rtl/fft_engine.sv",
    "build/eco2/src/rtl/canceller.sv",
    "build/eco2/src/rtl/l3_filter.sv",
    "build/eco2/src/rtl/report_if.sv",
    "build/eco2/src/rtl/sequencer.sv",
    "build/eco2/src/rtl/reg_if.sv",
    "build/eco2/src/rtl/wildebeest_meas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wildebeest_meas_tb",
    "files": [
      "build/eco2/src/tb/wildebeest_meas_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=cancel,saturate,cancel_worst +cases=build/eco2/src/tests/cases",
      "+test=basic +cases=build/eco2/src/tests/cases",
      "+test=stride12 +cases=build/eco2/src/tests/cases",
      "+test=leak_half_tap +cases=build/eco2/src/tests/cases",
      "+test=capture,capture_rearm +cases=build/eco2/src/tests/cases",
      "+test=filter,first_load,filter_codes +cases=build/eco2/src/tests/cases",
      "+test=core_reset,ctrl_reset,ctrl_reset_edges,ctrl_reset_kcoef,ctrl_reset_short +cases=build/eco2/src/tests/cases",
      "+test=backpressure,stall_count +cases=build/eco2/src/tests/cases",
      "+test=overrun,occasion_half,abandon_enable +cases=build/eco2/src/tests/cases",
      "+test=registers +cases=build/eco2/src/tests/cases",
      "+test=back_to_back,lone_leader,wb_offset,wb_tail +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wildebeest_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wildebeest_meas.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resource_cycles",
    "claimed": 576
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TS 38.211"
    ]
  }
}
