# Fisher-DIR slice top, ECO 2: sign-off configuration
# The design is the ECO 2 copy of the sources (ECO 1's patches, then ECO 2's),
# whose top is laid out again from synthesis in build/eco2 around the ECO 1
# bank. The bumps are the release's; make eco2-check-bumps shows that the M9
# straps and feed points equal the release's.
name = "fisher_dir-eco2"
include = ["signoff/fisher_dir.limits.toml", "signoff/fisher_dir_power.toml"]
design = "build/eco2/src/design.json"
patience = 3

# Bank views: the routed bank's by default. CI's early run, which places no
# bank, gives its outline views (the same budgets in a view for each corner)
# by -D, and sets bank_outline_views to 1, so that the SDC doubles the derate
# on the banks as it does on the other views without a corner spread.
[vars]
bank_views = "build/eco1/dir_bank/views"
bank_typical = "tt"
bank_fast = "ff"
bank_outline_views = "0"

[files]
synth = "build/eco2/fisher_dir/synth.v"
def = "build/eco2/fisher_dir/final.def"
gds = "build/eco2/fisher_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fisher_dir_func.sdc"]
vars = { BANK_OUTLINE_VIEWS = "$bank_outline_views" }

[[mode]]
name = "shift"
sdc = ["constraints/fisher_dir_shift.sdc"]
vars = { BANK_OUTLINE_VIEWS = "$bank_outline_views" }

[[macro]]
name = "dir_bank"
report = "build/eco1/signoff-bank/report.json"
lef = "$bank_views/dir_bank.lef"
gds = "build/eco1/dir_bank/final.gds"
lib = { slow = "$bank_views/dir_bank_ss.lib", typical = "$bank_views/dir_bank_$bank_typical.lib", fast = "$bank_views/dir_bank_$bank_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/tb/models/fakeram7_256x32.sv"]

# The layout reads a copy of the kit's abstract with M4 obstructed up to the
# pin edge (scripts/macro_abstract.py, make queue-abstract).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/eco2/views/fakeregfile_128x64.lef"
model = ["build/eco2/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["build/eco2/src/tb/models/sensor_model_pkg.sv", "build/eco2/src/tb/models/thermal_droop_sensor_model.sv"]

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

# Inputs that the slice does not read
[[allow]]
what = "unread_input"
names = ["req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "request bits 63:50 are reserved and ignored (interface specification, Request port)"

[[allow]]
what = "unread_input"
names = ["ack_data[5]", "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[9]", "ack_data[10]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]"]
reason = "acknowledgment bits 10:5 carry the responding core, which the slice does not check, and bits 15:11 are reserved (interface specification, Acknowledgment port)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address whose bits 1:0 are ignored (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on apb_psel in the setup phase and holds apb_pready low until its response, so its state machine needs no apb_penable"

# Clock-domain crossings of the APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_slave.request", "u_regs.u_core_port.ack", "u_regs.u_core_port.busy", "u_regs.u_registers.irq_line"]
reason = "single handshake and interrupt bits, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_slave.command_write", "u_regs.u_apb_slave.command_address", "u_regs.u_apb_slave.command_wdata"]
reason = "the APB side holds the command words from the rise of request, and the core side captures them through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_port.response_data", "u_regs.u_core_port.response_error"]
reason = "the core side holds the response until the request falls, and the APB side takes it once the synchronized acknowledgment is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.first_stage"]
reason = "the core reset input enters the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.first_stage"]
reason = "the APB reset input enters the two-flop reset synchronizer of pclk"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.rst_sync_n"]
reason = "the APB side reads the core domain's reset state through its own two-flop synchronizer (u_core_reset_sync)"

# The release's routed top, whose ports, pins, pin order and outline ECO 2
# keeps, so that it drops into the same place in the chip
[frozen]
start = "build/fisher_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 2's top is a drop-in part: the chip's floorplan, the package and the mesh's wiring see the release's pins and outline"
