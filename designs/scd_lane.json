{
  "top": "scd_lane",
  "files": [
    "rtl/scd_pkg.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_lane_grow.sv",
    "rtl/scd_lane_wave.sv",
    "rtl/scd_lane_scan.sv",
    "rtl/scd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scd_core_tb",
    "files": [
      "rtl/scd_sync.sv",
      "rtl/scd_reset_sync.sv",
      "rtl/scd_clock_mux.sv",
      "rtl/scd_sram_512x32.sv",
      "rtl/scd_sram_256x32.sv",
      "rtl/scd_round_buffer.sv",
      "rtl/scd_mask_store.sv",
      "rtl/scd_ingest.sv",
      "rtl/scd_commit_link.sv",
      "rtl/scd_commit.sv",
      "rtl/scd_peeler_row.sv",
      "rtl/scd_peeler.sv",
      "rtl/scd_mbist.sv",
      "rtl/scd_regs.sv",
      "rtl/scd_control.sv",
      "rtl/scd_core.sv",
      "tb/bench/scd_bench_pkg.sv",
      "tb/scd_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=decode",
      "+test=backpressure",
      "+test=lanes",
      "+test=test_mode",
      "+test=steps_lowered"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scd_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/scd_lane/config.mk",
    "sdc": [
      "constraints/scd_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_round",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}