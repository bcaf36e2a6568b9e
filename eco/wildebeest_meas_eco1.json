{
  "top": "wildebeest_meas",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_128x64.sv",
    "build/eco1/src/rtl/regfile_64x64.sv",
    "build/eco1/src/rtl/tone_ingress.sv",
    "build/eco1/src/rtl/tone_channel.sv",
    "build/eco1/src/rtl/tone_buffer.sv",
    "build/eco1/src/rtl/seq_gen.sv",
    "build/eco1/src/rtl/descrambler.sv",
    "build/eco1/src/rtl/threshold_unit.sv",
    "build/eco1/src/rtl/fft_engine.sv",
    "build/eco1/src/rtl/canceller.sv",
    "build/eco1/src/rtl/l3_filter.sv",
    "build/eco1/src/rtl/report_if.sv",
    "build/eco1/src/rtl/sequencer.sv",
    "build/eco1/src/rtl/reg_if.sv",
    "build/eco1/src/rtl/wildebeest_meas.sv"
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
      "build/eco1/src/tb/wildebeest_meas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cancel,saturate,cancel_worst",
      "+test=basic",
      "+test=stride12",
      "+test=leak_half_tap",
      "+test=capture,capture_rearm",
      "+test=filter",
      "+test=core_reset,ctrl_reset,ctrl_reset_edges",
      "+test=backpressure,stall_count",
      "+test=overrun,occasion_half,abandon_enable",
      "+test=registers",
      "+test=back_to_back,lone_leader,wb_offset,wb_tail"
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
