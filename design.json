{
  "top": "fsync_top",
  "files": [
    "rtl/fsync_pkg.sv",
    "rtl/fsync_bch_decoder.sv",
    "rtl/fsync_cfg.sv",
    "rtl/fsync_clock_gate.sv",
    "rtl/fsync_combine.sv",
    "rtl/fsync_confirm.sv",
    "rtl/fsync_gf_antilog.sv",
    "rtl/fsync_gf_log.sv",
    "rtl/fsync_input.sv",
    "rtl/fsync_lock.sv",
    "rtl/fsync_output.sv",
    "rtl/fsync_regfile_128x64.sv",
    "rtl/fsync_rsyn_store.sv",
    "rtl/fsync_scheduler.sv",
    "rtl/fsync_score_table.sv",
    "rtl/fsync_sensor_if.sv",
    "rtl/fsync_slice.sv",
    "rtl/fsync_slice_accum.sv",
    "rtl/fsync_slice_rowsyn.sv",
    "rtl/fsync_slice_window.sv",
    "rtl/fsync_sram_256x32.sv",
    "rtl/fsync_sram_256x64.sv",
    "rtl/fsync_top.sv",
    "rtl/thermal_droop_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb_pkg.sv",
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=review +seed=1",
      "+test=ber +seed=1",
      "+test=gaps +seed=1",
      "+test=noise +seed=1",
      "+test=loss +seed=1",
      "+test=decisions +seed=1",
      "+test=sensor +seed=1",
      "+test=corrections +seed=1",
      "+test=sensor_events +seed=1",
      "+test=event_queue +seed=1",
      "+test=release21 +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "thermal_droop_sensor",
    "fsync_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fsync_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
