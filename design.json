{
  "top": "wildebeest_meas",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/tone_ingress.sv",
    "rtl/tone_channel.sv",
    "rtl/tone_buffer.sv",
    "rtl/seq_gen.sv",
    "rtl/descrambler.sv",
    "rtl/threshold_unit.sv",
    "rtl/fft_engine.sv",
    "rtl/canceller.sv",
    "rtl/l3_filter.sv",
    "rtl/report_if.sv",
    "rtl/sequencer.sv",
    "rtl/reg_if.sv",
    "rtl/wildebeest_meas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.832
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
      "tb/wildebeest_meas_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BENCH_LANES": "2",
      "BENCH_RESOURCE_CYCLES": "576",
      "BENCH_CANCEL_CYCLES": "512",
      "BENCH_WB_INTERVAL": "1",
      "BENCH_REVISION": "00000301",
      "BENCH_DUT": "wildebeest_meas"
    },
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
      "+test=filter,first_load,filter_codes,filter_sinr",
      "+test=core_reset,ctrl_reset,ctrl_reset_edges,ctrl_reset_kcoef,ctrl_reset_short,ctrl_reset_history",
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
