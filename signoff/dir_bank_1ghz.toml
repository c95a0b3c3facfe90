# Directory bank partition, 1.0 GHz grade: sign-off configuration
# The design is the ECO 1 copy of the sources that make eco1-source writes,
# built again from synthesis at 1.0 ns in build/1ghz. Its description is the
# grade's own (make designs-1ghz), with clk at 1.0 ns for the bench.
name = "dir_bank-1ghz"
include = ["signoff/dir_bank_1ghz.limits.toml", "signoff/dir_bank_1ghz.power.toml"]
design = "build/1ghz/src/designs/dir_bank.json"

[files]
synth = "build/1ghz/dir_bank/synth.v"
def = "build/1ghz/dir_bank/final.def"
gds = "build/1ghz/dir_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/dir_bank_shift.sdc"]

# The workload runs the core clock at the grade's 1.0 ns, which the power
# check needs to equal the functional mode's period.
[power]
workload = "test=workload +period_ns=1.0"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the chain outputs low"

# Port budgets of the partition, the same in all four placements
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# The release's routed bank, whose ports, pins, pin order and outline the
# grade keeps, so that it drops into the same place in the top
[frozen]
start = "build/dir_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade is a drop-in part: the top and the chip see the release's bank outline and pins"
