# Directory bank partition, spare base: sign-off configuration
# Release 1.0.1's bank built again with spare groups (flow/spares).
name = "dir_bank-spares"
include = ["signoff/dir_bank.limits.toml", "signoff/dir_bank.power.toml"]
design = "designs/dir_bank.json"

[files]
synth = "build/spares/dir_bank/synth.v"
def = "build/spares/dir_bank/final.def"
gds = "build/spares/dir_bank/final.gds"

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

# The release's routed bank, whose ports, pins, pin order and outline the
# spare base keeps, so that it drops into the same place in the top
[frozen]
start = "build/dir_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base is a drop-in part: the top and the chip see the release's bank outline and pins"

# Setup at SS within 25 ps of release 1.0.1's +73.0 ps (signoff-2)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.048
