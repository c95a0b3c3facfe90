# Directory bank partition: sign-off configuration
include = ["signoff/dir_bank.limits.toml", "signoff/dir_bank.power.toml"]
design = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth.v"
def = "build/dir_bank/final.def"
gds = "build/dir_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the chain outputs low"

# Port budgets of the partition, the same in all four placements
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"
