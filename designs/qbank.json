{
  "top": "qbank",
  "files": [
    "rtl/common/qcache_pkg.sv",
    "rtl/qbank/qbank_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64_2p.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/qbank/bank_input_queue.sv",
    "rtl/qbank/bank_state_update.sv",
    "rtl/qbank/bank_access_stage.sv",
    "rtl/qbank/bank_pipeline.sv",
    "rtl/qbank/priority_encoder.sv",
    "rtl/qbank/waiter_allocator.sv",
    "rtl/qbank/response_buffer.sv",
    "rtl/qbank/qbank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "qcache_tb",
    "files": [
      "rtl/common/sram_2048x39.sv",
      "rtl/qcache/request_ingress.sv",
      "rtl/qcache/address_space_file.sv",
      "rtl/qcache/handle_lookup.sv",
      "rtl/qcache/rejection_queue.sv",
      "rtl/qcache/request_crossbar.sv",
      "rtl/qcache/response_queue.sv",
      "rtl/qcache/response_crossbar.sv",
      "rtl/qcache/response_egress.sv",
      "rtl/qcache/ahb_slave.sv",
      "rtl/qcache/config_block.sv",
      "rtl/qcache/sensor_interface.sv",
      "rtl/qcache/droop_sensor.sv",
      "rtl/qcache/qcache.sv",
      "tb/sensor_stimulus_pkg.sv",
      "tb/qcache_model.sv",
      "tb/qcache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": ["+test=workload", "+test=alarm", "+test=resets", "+test=errors", "+test=limits", "+test=reconfig",
                 "+test=directed", "+test=review", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/qcache_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/qbank/config.tcl", "sdc": ["constraints/qbank_func.sdc"]},
  "goal": {"figure": "bench_ops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
