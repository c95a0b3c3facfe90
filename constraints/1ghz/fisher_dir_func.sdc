# Fisher-DIR top, functional mode, 1.0 GHz grade (ps, fF)
# The release's constraints with the core period at 1.0 ns, the bounds
# derived from it, and the scan ports timed in shift only.

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the queue SRAMs, whose only view is typical, and on
# the sensor, whose TT and FF views are scaled from its SS figures.
set estimated_macros [get_lib_cells {*/fakeregfile_128x64 */thermal_droop_sensor}]
set_timing_derate -early 0.90 -cell_delay $estimated_macros
set_timing_derate -late 1.10 -cell_delay $estimated_macros

# Double it on the banks too when they are read by their outline views
# Those views give the same port budgets at every corner, so they carry no
# corner spread of their own. Only CI's early run reads them, with
# BANK_OUTLINE_VIEWS set to 1; the layout and the whole sign-off read the
# routed bank's own SS, TT and FF views and keep 5%.
if {[info exists ::env(BANK_OUTLINE_VIEWS)] && $::env(BANK_OUTLINE_VIEWS)} {
    set outline_banks [get_lib_cells */dir_bank]
    set_timing_derate -early 0.90 -cell_delay $outline_banks
    set_timing_derate -late 1.10 -cell_delay $outline_banks
}

# Drivers and loads
# The top's timing views are written without drivers, because a view would
# count the driver into every arc.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# South edge: requests, acknowledgments, egress
set south_inputs [get_ports {req_valid req_data[*] ack_valid ack_data[*] egr_credit}]
set south_outputs [get_ports {req_credit ack_credit egr_valid egr_message[*] egr_mask[*]}]
set_input_delay {*}$core_outside -max 500 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 500 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# West and east edges: pass-through bus
set pass_inputs [get_ports {pt_w2e_in[*] pt_e2w_in[*]}]
set pass_outputs [get_ports {pt_w2e_out[*] pt_e2w_out[*]}]
set_input_delay {*}$core_outside -max 650 $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
set_output_delay {*}$core_outside -max 650 $pass_outputs
set_output_delay {*}$core_outside -min 0 $pass_outputs

# North edge: APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr err_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Hold scan_en at 0 for functional sign-off. The slice has no at-speed
# capture: scan_en changes only between shift and a capture on the 10 ns
# shift clock, so it settles long before the capture edge and is timed in
# shift. The flow leaves it free, so that its port is buffered and its
# paths into the clk registers get hold repair, with a setup budget that
# stands for shift (below). Its hold into the pclk registers is timed in
# shift, against its pclk budget there.
# scan_in keeps the south budget. The RTL drives scan_out low, so no functional value leaves
# through it, and the chains' last flops reach it only in shift: its setup
# is timed there, on the 10 ns clock, and its hold check stays here.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Give scan_en the whole core period in the flow. Its setup at the shift
# clock is signed off in shift, and the south budget at 1,000 ps would only
# steer repair toward a path that never runs at speed.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}

# Asynchronous resets
# Each reset is sampled by a two-flop synchronizer in its own domain. Bound
# the wire to the first stage by one period of that clock and drop hold,
# which no asynchronous input can keep.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer, or carries data held stable by the four-phase handshake for
# at least two periods of the receiving clock before it is sampled. Bound
# each crossing by one core period, so the data settles ahead of the
# synchronized strobe, and drop hold, which has no meaning between the clocks.
# The bound takes the place of a clock group, which would leave the
# crossings untimed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
