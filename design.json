{
  "top": "kimberlite",
  "files": [
    "rtl/kml_pkg.sv",
    "rtl/kml_clock_gate.sv",
    "rtl/kml_reset_sync.sv",
    "rtl/kml_sram_256x32.sv",
    "rtl/kml_sram_512x32.sv",
    "rtl/kml_channel_table.sv",
    "rtl/kml_crc.sv",
    "rtl/kml_parser.sv",
    "rtl/kml_deframer.sv",
    "rtl/kml_lfsr.sv",
    "rtl/kml_rule.sv",
    "rtl/kml_hold_queue.sv",
    "rtl/kml_verdict_queue.sv",
    "rtl/kml_injector.sv",
    "rtl/kml_tracker_loop.sv",
    "rtl/kml_tracker.sv",
    "rtl/kml_statistics_pipeline.sv",
    "rtl/kml_statistics.sv",
    "rtl/kml_regfile.sv",
    "rtl/kml_axi_slave.sv",
    "rtl/kimberlite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "aclk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kimberlite_tb",
    "files": [
      "tb/kml_model_pkg.sv",
      "tb/kml_stimulus_pkg.sv",
      "tb/kimberlite_tb.sv"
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
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=deframer",
      "+test=tracker",
      "+test=window",
      "+test=injector",
      "+test=registers",
      "+test=hold_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kml_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kimberlite_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}