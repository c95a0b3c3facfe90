# Directory bank, scan shift, 1.0 GHz grade
# The release's constraints with the functional port budgets of the grade
# and the scan ports, scan_en among them, at the top's budget plus the top's
# wire.

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is timed as a signal in this mode, with no case analysis on it, so
# its tree to every scan flop and clock gate is timed, and both the shift
# and the capture paths are timed on the 10 ns shift clock.

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
# The functional split holds in shift too, but for the scan ports: the top
# gives its scan pins 4,000 ps outside the slice, and its wire and buffers
# between a scan pin and a bank pin take up to 300 ps more.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_input_delay {*}$outside -max 4300 $scan_inputs
set_output_delay {*}$outside -max 4300 $scan_outputs
