{
  "top": "itic",
  "files": [
    "build/handshake/src/rtl/itic_pkg.sv",
    "build/handshake/src/rtl/itic.sv",
    "build/handshake/src/rtl/itic_clock_gate.sv",
    "build/handshake/src/rtl/itic_sync.sv",
    "build/handshake/src/rtl/itic_sram_256x64.sv",
    "build/handshake/src/rtl/itic_sram_256x32.sv",
    "build/handshake/src/rtl/itic_apb_bridge.sv",
    "build/handshake/src/rtl/itic_regfile.sv",
    "build/handshake/src/rtl/itic_sequencer.sv",
    "build/handshake/src/rtl/itic_fill.sv",
    "build/handshake/src/rtl/itic_sample_buffer.sv",
    "build/handshake/src/rtl/itic_neighbor_buffer.sv",
    "build/handshake/src/rtl/itic_window.sv",
    "build/handshake/src/rtl/itic_lane.sv",
    "build/handshake/src/rtl/itic_coef_bank.sv",
    "build/handshake/src/rtl/itic_correlator.sv",
    "build/handshake/src/rtl/itic_updater.sv",
    "build/handshake/src/rtl/itic_output_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/handshake/src/model/itic_model_pkg.sv",
      "sim/itic_sram_probe.sv",
      "build/handshake/src/tb/itic_bench_probe.sv",
      "build/handshake/src/tb/itic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=pacing +seed=11",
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
  "model": "build/handshake/src/model/itic_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/itic_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
