# Fisher-DIR slice top, 1.0 GHz grade: the specification's limits
# The function, ports, budgets and outline are those of release 1.1; the
# core clock is 1.0 ns, and the queue SRAMs' planning power scales with it
# by 1.25. The sensor draws 1.5 mW at any clock.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.thermal_droop_sensor = 1.5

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_requests_per_kcycle"
min = 990

[[goal]]
figure = "bench_acks_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_latency_cycles"
max = 15

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Outline of release 1.1, kept so that the grade drops into the same place
# (277.992 x 231.660 um).
[[goal]]
figure = "die_area_um2"
max = 64600
