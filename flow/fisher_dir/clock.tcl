# Fisher-DIR top clock tree

source flow/common/setup.tcl
read_kit_lefs
read_hard_block_lefs
read_kit_libs {SS FF}
read_hard_block_libs {SS FF}
read_db $build_dir/place.odb
read_constraints
set_layers
source $build_dir/bank_latency_ss.tcl
source $build_dir/bank_latency_ff.tcl
source flow/fisher_dir/checks.tcl

# Estimate clock wires on M5
# The kit's clock estimate has nearly three times M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build both trees
# The tree builder takes the banks' insertion delay from their views
# (max_clock_tree_path), which is that of the bank's latest register.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

set block_db [ord::get_db_block]

# Find the first clock gate between a clock pin and its port
proc clock_gate_ahead {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
        set iterm [$driver findITerm A]
    }
}

# Find the nearest ungated leaf of the register tree
proc ungated_leaf {x y} {
    set best ""
    foreach net [$::block_db getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[string match SDFH* [$master getName]]} { incr registers }
        }
        if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[clock_gate_ahead [$driver findITerm A]] ne ""} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $driver $distance] }
    }
    if {$best eq ""} { error "clock: no ungated leaf of the register tree found" }
    return [lindex $best 0]
}

# Move the SRAM and sensor clocks off any clock gate
# They must see every edge while the gates are closed, as in the reset sweep,
# so a pin behind a gate gets a copy of the nearest ungated leaf buffer.
set memory_clocks {}
foreach inst [$block_db getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend memory_clocks [$inst findITerm rclk] [$inst findITerm wclk] }
        thermal_droop_sensor { lappend memory_clocks [$inst findITerm clk] }
    }
}
set index 0
foreach pin $memory_clocks {
    set gate [clock_gate_ahead $pin]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    if {$gate eq ""} {
        puts "clock: $name is on the ungated tree"
        continue
    }
    lassign [$pin getAvgXY] found x y
    set leaf [ungated_leaf $x $y]
    set copy [odb::dbInst_create $block_db [$leaf getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block_db clknet_memory_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts "clock: $name was behind $gate, now on a copy of [$leaf getName]"
    incr index
}
detailed_placement
estimate_parasitics -placement

# Average the clock arrival at the core registers
proc register_arrival {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property [get_lib_cells -of_objects $inst] name]]} continue
        if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay each bank clock until its port registers meet the core registers
# The views' insertion delay is that of the bank's latest register, and the
# port registers lie earlier by the bank's own skew. Each bank pin gets a
# buffer beside it, sized to bring the port registers' mean arrival nearest
# the core registers' mean at the slow corner, and another while they still
# lie over a few picoseconds early. A grade's settings may aim the port
# registers off the core registers' mean by bank_clock_offset.
set delay_sizes {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set target [expr {[register_arrival] + ([info exists bank_clock_offset] ? $bank_clock_offset : 0)}]
set units [$block_db getDbUnitsPerMicron]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set pin [get_pins [$inst getName]/clk]
    set gap [expr {$target - [get_property $pin arrival_max_rise] - [dict get $bank_port_latency SS]}]
    set stages 0
    while {$gap > 4.0 && $stages < 4} {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell [lindex $delay_sizes 0] -load_pins [list $pin] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name clkdelay_[$inst getName]]
        set best {}
        foreach size $delay_sizes {
            replace_cell $buffer $size
            estimate_parasitics -placement
            set trial [expr {$target - [get_property $pin arrival_max_rise] - [dict get $bank_port_latency SS]}]
            if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $size $trial] }
        }
        replace_cell $buffer [lindex $best 0]
        set_dont_touch $buffer
        set gap [lindex $best 1]
        incr stages
    }
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {$target - [get_property $pin arrival_max_rise] - [dict get $bank_port_latency SS]}]
    puts [format "clock: %s port registers at %.1f ps, core registers at %.1f ps, %d delay buffers" \
        [$inst getName] [expr {$target - $gap}] $target $stages]
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $sdc_dir/$block\_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The SRAM inputs' 50 ps hold comes with their views.
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_top_stage clock
save_stage clock
report_stage clock
report_clock_skew > $build_dir/clock_skew.rpt
report_clock_latency > $build_dir/clock_latency.rpt
