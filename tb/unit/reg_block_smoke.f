rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/apb_slave.sv
rtl/apb_core_port.sv
rtl/dir_registers.sv
rtl/reg_block.sv
rtl/sensor_if.sv
rtl/passthrough.sv
tb/models/sensor_model_pkg.sv
tb/models/thermal_droop_sensor_model.sv
tb/unit/reg_block_smoke_tb.sv
