# Directory bank clock tree

source flow/common/setup.tcl
read_kit_libs {SS FF}
read_db $build_dir/place.odb
read_constraints
set_layers

# Estimate clock wires on M5
# The kit's clock estimate has nearly three times M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own that is
# clocked earlier than the flops, and hold repair then pays for it.
set block_db [ord::get_db_block]
set sram_clocks {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# Put the port registers on a branch of their own
# The top balances its port registers to the mean arrival at the bank's
# port registers. On leaves shared with the rest of the bank they spread
# over 30 ps at SS; one buffer at their centre, whose branch the tree
# builder balances against the rest, keeps them together. port_registers
# (flow/common/layout.tcl) follows each port to its registers.
set clock_net [[$block_db findBTerm clk] getNet]
set port_flops {}
foreach bterm [$block_db getBTerms] {
    set port [$bterm getName]
    if {$port eq "clk" || [string match scan_* $port] || [$bterm getSigType] ne "SIGNAL"} continue
    foreach register [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
        if {$register ni $port_flops && [[$register findITerm CLK] getNet] eq $clock_net} { lappend port_flops $register }
    }
}
set sum_x 0
set sum_y 0
foreach register $port_flops {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set port_buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $port_clock_buffer] clkbuf_ports]
set port_net [odb::dbNet_create $block_db clknet_ports]
$port_net setSigType CLOCK
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_net
foreach register $port_flops {
    [$register findITerm CLK] connect $port_net
}
$port_buffer setLocation [expr {$sum_x / [llength $port_flops]}] [expr {$sum_y / [llength $port_flops]}]
$port_buffer setPlacementStatus PLACED
detailed_placement
puts "clock: [llength $port_flops] port registers on a branch of their own"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Tell whether a tree buffer is fed from the clock port without a gate
# The SRAMs must be clocked during the reset sweep, when the stage gates are closed.
proc ungated_leaf {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set inst $driver
    }
}

# Give each SRAM a copy of the nearest ungated buffer of the register tree
# Buffers that feed the stage clock gates count, so the SRAMs are clocked
# from next to their own logic, a gate delay ahead of the gated flops.
# Spare flops are left out: their leaves lie a level deeper, and an SRAM on
# one of them lost 100 ps of its read path.
set leaves {}
foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
            incr flops
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} { incr flops }
    }
    if {$driver eq "" || $flops == 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {![ungated_leaf $driver]} continue
    lappend leaves [list $driver {*}[$driver getLocation]]
}
if {$leaves eq ""} { error "clock: no ungated leaf of the register tree found" }
set index 0
foreach entry $sram_clocks {
    lassign $entry pin old_net
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $driver $distance] }
    }
    set leaf [lindex $best 0]
    set copy [odb::dbInst_create $block_db [$leaf getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block_db clknet_sram_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $pin connect $net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts "clock: [[$pin getInst] getName] on a copy of [$leaf getName]"
    incr index
}
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $sdc_dir/$block\_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_stage clock
save_stage clock
report_stage clock
report_clock_skew > $build_dir/clock_skew.rpt
report_clock_latency > $build_dir/clock_latency.rpt
