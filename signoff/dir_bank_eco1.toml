# Directory bank partition, ECO 1: sign-off configuration
# The design is the patched copy that make eco1-source writes.
name = "dir_bank-eco1"
include = ["signoff/dir_bank.limits.toml", "signoff/dir_bank.power.toml"]
design = "build/eco1/src/designs/dir_bank.json"

[files]
synth = "build/eco1/dir_bank/synth.v"
def = "build/eco1/dir_bank/final.def"
gds = "build/eco1/dir_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank_shift.sdc"]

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
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# The routed release bank, kept but for the ECO's cells
# The placement's exceptions are the gates in front of the D pins of
# stage2_writeback that the change leaves without a load; fill cells under
# the new cells are not counted.
[frozen]
start = "build/dir_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_13214_", "_13215_", "_13216_", "_13217_", "_13218_", "_13220_", "_13221_", "_13222_",
    "_13224_", "_13225_", "_13226_", "_13227_", "_13228_", "_13230_", "_13232_", "_13233_"]
reason = "ECO 1 replaces the OR3, AND3 and inverter gates in front of the D pins of stage2_writeback by one AOI211 gate a way, so these 16 cells have no load and are removed"

# Size of the ECO
# The change needs 20 cells (one AOI211 and one OR2 a way, a buffer, and
# three gates for the SRAM write); four more leave room for hold buffers.
# Its 62 touched nets and the neighbours that the router moves come to 87
# rerouted nets (bank-eco-1).
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
