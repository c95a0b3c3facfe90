# Fisher-DIR top placement

source flow/common/setup.tcl
read_kit_lefs
read_hard_block_lefs
read_kit_libs SS
read_hard_block_libs SS
read_db $build_dir/floorplan.odb
read_constraints
set_layers

set block_db [ord::get_db_block]

# Find the clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Stitch the flops of one clock into its chains, by place
# Flops are ordered in columns, up one column and down the next, and the
# order is cut into chains of equal length. No chain ends on the first
# stage of a synchronizer.
proc stitch_domain {flops chain_ids column_width} {
    set column [expr {round($column_width * [$::block_db getDbUnitsPerMicron])}]
    set ordered {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set index [expr {$x / $column}]
        lappend ordered [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set total [llength $ordered]
    set chains [llength $chain_ids]
    if {$total < $chains} { error "place: $total flops for $chains chains" }
    set number 0
    foreach chain $chain_ids {
        set members [lrange $ordered [expr {$number * $total / $chains}] [expr {($number + 1) * $total / $chains - 1}]]
        if {[string match *first_stage* [[lindex $members end 2] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        set port [$::block_db findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block_db "scan_in\[$chain\]"]
            $port connect $previous
        }
        foreach member $members {
            set flop [lindex $member 2]
            [$flop findITerm SI] connect $previous
            set out [$flop findITerm QN]
            set previous [$out getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $::block_db "scan_[$flop getName]_qn"]
                $out connect $previous
            }
        }
        join_port "scan_out\[$chain\]" $previous
        puts "place: chain $chain has [llength $members] flops"
        incr number
    }
}

# Place roughly, then stitch each clock's flops into its own chains
global_placement -skip_io -density $place_density
set domains {clk {} pclk {}}
foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} { error "place: flop [$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
}
set core_chains {}
for {set chain 0} {$chain < $core_scan_chain_count} {incr chain} {
    lappend core_chains [expr {$first_core_scan_chain + $chain}]
}
stitch_domain [dict get $domains clk] $core_chains $scan_column_width
stitch_domain [dict get $domains pclk] [list $apb_scan_chain] $scan_column_width

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
# The port buffers are kept from later repair, which otherwise folds some of
# them into the logic behind the port.
estimate_parasitics -placement
buffer_ports
foreach port [get_ports -filter "direction != inout"] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}
repair_design

# Put the south port buffers into the spine's foot group
# They come after the floorplan and join no group, and the detailed placer
# keeps cells of no group out of a region, so they would stand on the rows
# above the foot and leave its corners without cells.
set foot_group [$block_db findGroup spine_foot]
set foot_box [lindex [[$foot_group getRegion] getBoundaries] 0]
set foot_buffers 0
foreach bterm [$block_db getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
    if {[[$bterm getBBox] yMax] > [$foot_box yMax]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
        $foot_group addInst $inst
        incr foot_buffers
    }
}
puts "place: $foot_buffers south port buffers kept in the spine's foot"

# Put the tie cells of the queue SRAMs' mask pins into the spine group
# Repair gives each tied pin a cell of its own, and fenced out of the spine
# region these stood below the SRAMs instead of beside their pins.
set spine_group [$block_db findGroup spine]
set spine_ties 0
foreach inst [$block_db getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getName] ne $queue_master} continue
            $spine_group addInst $inst
            incr spine_ties
            break
        }
    }
}
puts "place: $spine_ties tie cells of the queue SRAMs kept in the spine"

# Legalize, then repair setup on placed wires
detailed_placement
estimate_parasitics -placement
repair_setup
detailed_placement
improve_placement

# Lift the density caps beside the macros
# Taps and end caps stand under them, which the placement check takes for
# cells in a blockage.
foreach blockage [$block_db getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
check_placement

estimate_parasitics -placement
save_stage place
report_stage place

# Route globally for congestion by layer
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt
