{
  "top": "cimbalom_mud",
  "files": [
    "rtl/cimbalom_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/sram_pilot.sv",
    "rtl/sequential_divider.sv",
    "rtl/square_sum.sv",
    "rtl/despreader.sv",
    "rtl/port_detector.sv",
    "rtl/delay_spread.sv",
    "rtl/sram_coef.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mmse_lane.sv",
    "rtl/sram_estimate.sv",
    "rtl/estimate_writer.sv",
    "rtl/egress.sv",
    "rtl/cimbalom_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fft_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fft_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cimbalom_tb",
    "files": [
      "tb/cimbalom_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=detection",
      "+test=filtering",
      "+test=packets",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_fft",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=reset_core_phase",
      "+test=reset_fft_backlog",
      "+test=reset_fft_coef"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cimbalom.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cimbalom_mud.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}