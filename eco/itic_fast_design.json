{
  "top": "itic",
  "files": [
    "build/fast/src/rtl/itic_pkg.sv",
    "build/fast/src/rtl/itic.sv",
    "build/fast/src/rtl/itic_clock_gate.sv",
    "build/fast/src/rtl/itic_sync.sv",
    "build/fast/src/rtl/itic_sram_256x64.sv",
    "build/fast/src/rtl/itic_sram_256x32.sv",
    "build/fast/src/rtl/itic_apb_bridge.sv",
    "build/fast/src/rtl/itic_regfile.sv",
    "build/fast/src/rtl/itic_sequencer.sv",
    "build/fast/src/rtl/itic_fill.sv",
    "build/fast/src/rtl/itic_sample_buffer.sv",
    "build/fast/src/rtl/itic_neighbor_buffer.sv",
    "build/fast/src/rtl/itic_window.sv",
    "build/fast/src/rtl/itic_lane.sv",
    "build/fast/src/rtl/itic_coef_bank.sv",
    "build/fast/src/rtl/itic_correlator.sv",
    "build/fast/src/rtl/itic_updater.sv",
    "build/fast/src/rtl/itic_output_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itic_tb",
    "files": [
      "build/fast/src/model/itic_model_pkg.sv",
      "sim/itic_sram_probe.sv",
      "build/fast/src/tb/itic_bench_probe.sv",
      "build/fast/src/tb/itic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=skew +seed=4",
      "+test=back_to_back +seed=5",
      "+test=apb +seed=6",
      "+test=reset +seed=7",
      "+test=workload +load=full",
      "+test=same_cycle +seed=8",
      "+test=clip +seed=9",
      "+test=overrun +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/src/model/itic_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast_settings.tcl",
    "sdc": [
      "constraints/fast/itic_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
