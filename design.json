{
  "top": "fisher_dir",
  "files": [
    "rtl/fisher_pkg.sv",
    "rtl/message_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/way_ram.sv",
    "rtl/lru_ram.sv",
    "rtl/bank_ecc_encode.sv",
    "rtl/bank_ecc_decode.sv",
    "rtl/bank_ecc_unpack.sv",
    "rtl/bank_lru_ecc_encode.sv",
    "rtl/bank_lru_ecc_decode.sv",
    "rtl/bank_match.sv",
    "rtl/bank_classify.sv",
    "rtl/bank_victim.sv",
    "rtl/bank_plru_update.sv",
    "rtl/bank_sweep.sv",
    "rtl/bank_update.sv",
    "rtl/dir_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/passthrough.sv",
    "rtl/queue_ram.sv",
    "rtl/queue_control.sv",
    "rtl/req_ingress.sv",
    "rtl/ack_buffer.sv",
    "rtl/steering.sv",
    "rtl/txn_table.sv",
    "rtl/result_stage.sv",
    "rtl/egress.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_core_port.sv",
    "rtl/dir_registers.sv",
    "rtl/reg_block.sv",
    "rtl/sensor_if.sv",
    "rtl/thermal_droop_sensor.sv",
    "rtl/fisher_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "fisher_dir_tb",
    "files": [
      "tb/ref_model_pkg.sv",
      "tb/fisher_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=recall",
      "+test=backpressure",
      "+test=fill",
      "+test=errors",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model_pkg.sv",
  "macros": [
    "dir_bank",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fisher_dir/top.mk",
    "sdc": [
      "constraints/fisher_dir_func.sdc"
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
