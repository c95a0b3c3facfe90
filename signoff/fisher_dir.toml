# Fisher-DIR slice top: sign-off configuration
include = "signoff/fisher_dir.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fisher_dir/synth.v"
def = "build/fisher_dir/final.def"
gds = "build/fisher_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fisher_dir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fisher_dir_shift.sdc"]

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/views/dir_bank.lef"
gds = "build/dir_bank/final.gds"
lib = { slow = "build/dir_bank/views/dir_bank_ss.lib", typical = "build/dir_bank/views/dir_bank_tt.lib", fast = "build/dir_bank/views/dir_bank_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/models/sensor_model_pkg.sv", "tb/models/thermal_droop_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the top's chain outputs low"

# Scan ports, on the core clock except the APB chain
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Interrupt, a level on the APB clock
[[timing.port]]
name = "err_irq"
output_ns = [0.0, 4.0]
load_ff = 10

# Clocks and resets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

# Functional ports in scan shift, at their functional budgets
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
