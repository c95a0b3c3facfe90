# Directory bank, functional mode, 1.0 GHz grade
# The release's constraints with the core period at 1.0 ns, the port budgets
# derived from it, and the scan ports timed in shift only.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en low for functional sign-off. The slice has no at-speed
# capture: scan_en changes only between shift and a capture on the 10 ns
# shift clock, so it settles long before the capture edge and is timed in
# shift. The flow leaves it free, so that its port is buffered and its paths
# get hold repair, with a setup budget that stands for shift (below).
# scan_in keeps the functional input budget.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The block's timing views are written without drivers, because a view
# would count the driver into every arc.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAMs' derate, because their views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets against the mean clock arrival
# Inputs arrive by 600 ps and outputs leave by 350 ps after the clock; the
# top keeps 600 and 650 ps of the 1,000 ps stage on its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Give scan_en the whole core period in the flow. Its setup at the shift
# clock is signed off in shift, and a 600 ps budget at 1,000 ps would only
# steer repair toward a path that never runs at speed.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# Scan outputs in the functional mode
# The RTL drives scan_out low, so no functional value leaves through it,
# and the chains' last flops reach it only in shift. Time its setup there,
# on the 10 ns clock, and keep its hold check here.
set_false_path -setup -to [get_ports {scan_out[*]}]
