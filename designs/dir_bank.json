{
  "top": "dir_bank",
  "files": [
    "rtl/fisher_pkg.sv",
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
    "rtl/dir_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fisher_dir_tb",
    "files": [
      "rtl/message_pkg.sv",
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
      "rtl/fisher_dir.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/sensor_model_pkg.sv",
      "tb/models/thermal_droop_sensor_model.sv",
      "tb/ref_model_pkg.sv",
      "tb/fisher_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=recall",
      "+test=backpressure",
      "+test=errors",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dir_bank_func.sdc"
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
