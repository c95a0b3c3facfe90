# Directory bank partition, 1.0 GHz grade: the specification's limits
# The function, ports and outline are those of release 1.1; the core clock
# is 1.0 ns, and the macros' planning powers scale with it by 1.25.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 6.25
macro_mw.fakeram7_256x32 = 3.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]
