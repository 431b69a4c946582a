{
  "top": "kathakali_eqt",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/reset_sync_clocked.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/pair_packer.v",
    "rtl/ingress_fifo.v",
    "rtl/descriptor_table.v",
    "rtl/map_loader.v",
    "rtl/classifier.v",
    "rtl/complex_multiplier.v",
    "rtl/normalizer.v",
    "rtl/plog.v",
    "rtl/reciprocal.v",
    "rtl/cordic.v",
    "rtl/preamble_estimator.v",
    "rtl/coef_unit.v",
    "rtl/slicer.v",
    "rtl/lms_update.v",
    "rtl/writeback_buffer.v",
    "rtl/output_buffer.v",
    "rtl/eq_lane.v",
    "rtl/report_unit.v",
    "rtl/status_registers.v",
    "rtl/ahb_slave.v",
    "rtl/timestamp.v",
    "rtl/kathakali_eqt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.20703125,
      "target_ns": 12.20703125
    },
    {
      "port": "clk_smp",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_fab",
      "period_ns": 24.4140625,
      "target_ns": 24.4140625
    },
    {
      "port": "clk_ts",
      "period_ns": 97.65625,
      "target_ns": 97.65625
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ts_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kathakali_eqt",
    "files": [
      "tb/tb_lane_monitor.sv",
      "tb/tb_ahb_monitor.sv",
      "tb/tb_edge_monitor.sv",
      "tb/tb_kathakali_eqt.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=probe",
      "+test=mapcases,pilot",
      "+test=smallsym +stall=1",
      "+test=ahb",
      "+test=collide",
      "+test=compare",
      "+test=overflow",
      "+test=resets",
      "+test=sweep +seed=1",
      "+test=sweep +seed=2",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kathakali_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kathakali_eqt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbins",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
