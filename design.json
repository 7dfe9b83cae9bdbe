{
  "top": "qcache",
  "files": [
    "rtl/common/qcache_pkg.sv",
    "rtl/qbank/qbank_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64_2p.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/qbank/bank_access_stage.sv",
    "rtl/qbank/bank_input_queue.sv",
    "rtl/qbank/bank_pipeline.sv",
    "rtl/qbank/bank_state_update.sv",
    "rtl/qbank/priority_encoder.sv",
    "rtl/qbank/response_buffer.sv",
    "rtl/qbank/waiter_allocator.sv",
    "rtl/qbank/qbank.sv",
    "rtl/qcache/droop_sensor.sv",
    "rtl/qcache/request_ingress.sv",
    "rtl/qcache/handle_lookup.sv",
    "rtl/qcache/rejection_queue.sv",
    "rtl/qcache/address_space_file.sv",
    "rtl/qcache/request_crossbar.sv",
    "rtl/qcache/response_queue.sv",
    "rtl/qcache/response_crossbar.sv",
    "rtl/qcache/response_egress.sv",
    "rtl/qcache/sensor_interface.sv",
    "rtl/qcache/config_block.sv",
    "rtl/qcache/ahb_slave.sv",
    "rtl/qcache/qcache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qcache_tb",
    "files": [
      "tb/sensor_stimulus_pkg.sv",
      "tb/qcache_model.sv",
      "tb/qcache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=alarm",
      "+test=resets",
      "+test=errors",
      "+test=limits",
      "+test=reconfig",
      "+test=directed",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qcache_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "droop_sensor",
    "qbank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qcache/config.tcl",
    "sdc": [
      "constraints/qcache_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}