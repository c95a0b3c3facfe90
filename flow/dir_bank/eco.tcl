# Directory bank ECO 1

source flow/common/setup.tcl
read_kit_libs {SS FF}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set changes [open $build_dir/eco_changes.rpt w]

# Report a line in the log and the change list
proc note {text} {
    puts "eco: $text"
    puts $::changes $text
    flush $::changes
}

# Time the released bank on its own parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set start_setup [worst_slack -max -corner SS]
set start_hold [worst_slack -min -corner FF]
note [format "start: setup %.1f ps at SS, hold %.1f ps at FF" \
    $start_setup $start_hold]

# Keep the start's wiring to compare with the result
write_def $build_dir/eco_start.def

# Instance, pin and net lookup
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
    return [$iterm getNet]
}

# The database keeps the netlist's escapes in names, which the reports leave out
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc iterm_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# Registers, clock gates and macros end a cone
proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# List the register, macro and port pins that a net reaches
set cone_memo {}
proc endpoints {net} {
    set key [$net getName]
    if {[dict exists $::cone_memo $key]} { return [dict get $::cone_memo $key] }
    dict set ::cone_memo $key {}
    set result {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set outputs [signal_iterms $inst out]
        if {[is_endpoint $inst] || $outputs eq ""} {
            lappend result [iterm_name $iterm]
            continue
        }
        foreach output $outputs {
            lappend result {*}[endpoints [$output getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend result port/[$bterm getName]
    }
    set result [lsort -unique $result]
    dict set ::cone_memo $key $result
    return $result
}

# Find the loads of a net's buffer tree whose cones reach only wanted pins
# Buffers and inverters whose cones reach wanted and other pins are entered.
# Each load comes with the parity of the inverters above it. A logic gate
# whose cone reaches both kinds is an error, since moving it would change
# the other pins too.
proc split_tree {net pattern {parity 0}} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set outputs [signal_iterms $inst out]
        if {[is_endpoint $inst] || $outputs eq ""} {
            set reached [list [iterm_name $iterm]]
        } else {
            set reached [lsort -unique [concat {*}[lmap output $outputs { endpoints [$output getNet] }]]]
        }
        set wanted [llength [lsearch -all -regexp $reached $pattern]]
        if {$wanted == 0} continue
        if {$wanted == [llength $reached]} {
            lappend found [list $iterm $parity]
        } elseif {[is_buffer $inst]} {
            set inverting [string match INV* [[$inst getMaster] getName]]
            lappend found {*}[split_tree [[lindex $outputs 0] getNet] $pattern [expr {$parity ^ $inverting}]]
        } else {
            error "eco: [iterm_name $iterm] reaches $pattern and other pins"
        }
    }
    return $found
}

# Collect the nets of a buffer tree with their parity
proc buffer_tree {net {parity 0}} {
    set tree [list $net $parity]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend tree {*}[buffer_tree [[lindex [signal_iterms $inst out] 0] getNet] [expr {$parity ^ $inverting}]]
    }
    return $tree
}

# Add a cell of the ECO and wire it
# Its output net takes the cell's name with _y, since a netlist may not give
# a wire and a cell one name.
set added {}
proc add_cell {master name pins} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot add $name of $master" }
    dict for {pin net} $pins {
        if {$net eq "new"} {
            set net [odb::dbNet_create $::block ${name}_y]
            if {$net eq "NULL"} { error "eco: cannot add net $name" }
        }
        [$cell findITerm $pin] connect $net
    }
    lappend ::added $cell
    return [[$cell findITerm Y] getNet]
}

# Give a net's complement, from the inverter that drives it or a new one
proc complement {net name} {
    set source [driver $net]
    if {$source ne "" && [string match INV* [[[$source getInst] getMaster] getName]]} {
        return [[lindex [signal_iterms [$source getInst] in] 0] getNet]
    }
    return [add_cell INVx1_ASAP7_75t_R $name [list A $net Y new]]
}

# Move load pins to another net
proc move_loads {moves net} {
    foreach iterm $moves {
        note "move [iterm_name $iterm] from [[$iterm getNet] getName] to [$net getName]"
        $iterm disconnect
        $iterm connect $net
    }
}

# Record every net's pins, to find the nets that the edits touch
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { iterm_name $iterm }]]
    }
    return $pins
}
set start_pins [net_pins]

global_route -start_incremental

# Registers and nets of the change
set ways [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] $way_master]]
set update_write [pin_net {stage2_write$_DFF_P_} D]
set write_n [pin_net {stage2_write$_DFF_P_} QN]
set valid_n [pin_net {stage2_valid$_SDFF_PP0_} QN]
set lookup_n [complement [pin_net {stage2_lookup$_DFF_P_} D] eco1_lookup_n]
note "$ways ways; update_write [$update_write getName], lookup low [$lookup_n getName]"

# Find update_active, the OR of stage2_valid and stage2_write held low
set valid_tree [buffer_tree $valid_n]
set write_tree [buffer_tree $write_n]
set update_active_n {}
foreach {net parity} $valid_tree {
    if {$parity} continue
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![string match OR2x* [[$inst getMaster] getName]]} continue
        set inputs [signal_iterms $inst in]
        set other [lsearch -inline -not -exact [lmap input $inputs { $input getNet }] $net]
        if {[llength $inputs] == 2 && [dict exists $write_tree $other] && [dict get $write_tree $other] == 0} {
            lappend update_active_n [[lindex [signal_iterms $inst out] 0] getNet]
            set valid_source $net
        }
    }
}
set update_active_n [lsort -unique $update_active_n]
if {[llength $update_active_n] != 1} { error "eco: [llength $update_active_n] nets carry update_active" }
note "update_active low [$update_active_n getName], from stage2_valid low on [$valid_source getName]"

# Find every move on the released netlist before any edit
set way_moves {}
for {set way 0} {$way < $ways} {incr way} {
    set sram [regsub -all {[][]} "g_way\[$way\].u_way_ram.u_macro" {\\&}]
    dict set way_moves $way [split_tree [pin_net "stage2_way\[$way\]\$_DFF_P_" QN] "^$sram/(we_in|ce_in|wd_in\\\[\[0-9\]+\\\])\$"]
}
set enable_moves [split_tree $update_active_n {^g_way\[[0-9]+\]\.u_way_ram\.u_macro/(we_in|ce_in)$}]
set address_moves [split_tree $update_active_n {/addr_in\[[0-9]+\]$}]

# Write back each corrected way on every lookup, except the way it updates
# stage2_writeback[way] <= lookup & stage1_single[way] & ~(select_way[way] & update_write)
set old_inputs {}
for {set way 0} {$way < $ways} {incr way} {
    set register [instance "stage2_writeback\[$way\]\$_DFF_P_"]
    set select [pin_net "stage2_way\[$way\]\$_DFF_P_" D]
    set single_n [pin_net "stage1_single\[$way\]\$_DFF_P_" QN]
    set input [$register findITerm D]
    lappend old_inputs [[$input getNet] getName]
    set next [add_cell AOI211x1_ASAP7_75t_R eco1_writeback_$way \
        [list A1 $select A2 $update_write B $single_n C $lookup_n Y new]]
    note "stage2_writeback\[$way\] D from [[$input getNet] getName] to [$next getName]"
    $input disconnect
    $input connect $next
}

# Count the moves of each net with stage2_way[way] low, the new gate's input
# The register's output drives the scan chain and the bypass too, so the
# gate takes stage2_way[way] from the buffer that gave up most loads.
proc moved_from {moves} {
    set counts {}
    foreach move $moves {
        lassign $move iterm parity
        if {!$parity} { dict incr counts [$iterm getNet] }
    }
    return $counts
}

# Select and enable the updated way only with stage2_write
# Loads that see stage2_way[way] low move to ~(stage2_way[way] & stage2_write).
# stage2_write reaches the new gates through a buffer of its own, because
# its register's weak output already drives the write data's inject term.
set write_n_buffered [add_cell BUFx4f_ASAP7_75t_R eco1_write_n [list A $write_n Y new]]
for {set way 0} {$way < $ways} {incr way} {
    set moves [dict get $way_moves $way]
    set way_n [lindex [lsort -dictionary -decreasing -index 0 [lmap {net count} [moved_from $moves] { list $count $net }]] 0 1]
    set updated_n [add_cell OR2x2_ASAP7_75t_R eco1_updated_n_$way [list A $way_n B $write_n_buffered Y new]]
    set low [lmap move $moves { if {[lindex $move 1]} continue; lindex $move 0 }]
    set high [lmap move $moves { if {![lindex $move 1]} continue; lindex $move 0 }]
    move_loads $low $updated_n
    if {[llength $high]} {
        move_loads $high [add_cell INVx1_ASAP7_75t_R eco1_updated_$way [list A $updated_n Y new]]
    }
}

# Enable a way's write with stage2_valid, as a write-back needs no update
# stage2_valid comes from the net that fed update_active, which here lies
# behind a hold buffer. Taken at the register's output instead, it left the
# enable of way 7 with 12 ps of hold at FF, against 39 ps before the ECO.
foreach move $enable_moves {
    lassign $move iterm parity
    move_loads [list $iterm] [expr {$parity ? [complement $valid_source eco1_valid] : $valid_source}]
}

# Take the write address also for a write-back alone
# The address select sees ~(stage2_valid & (stage2_write | |stage2_writeback)).
set quiet_inputs [list $write_n_buffered]
for {set way 0} {$way < $ways} {incr way} {
    lappend quiet_inputs [pin_net "stage2_writeback\[$way\]\$_DFF_P_" QN]
}
if {[llength $quiet_inputs] != 9} { error "eco: the write-back OR is built for eight ways" }
set quiet_low [add_cell AND5x1_ASAP7_75t_R eco1_quiet_0 [list A [lindex $quiet_inputs 0] B [lindex $quiet_inputs 1] \
    C [lindex $quiet_inputs 2] D [lindex $quiet_inputs 3] E [lindex $quiet_inputs 4] Y new]]
set quiet_high [add_cell AND4x1_ASAP7_75t_R eco1_quiet_1 [list A [lindex $quiet_inputs 5] B [lindex $quiet_inputs 6] \
    C [lindex $quiet_inputs 7] D [lindex $quiet_inputs 8] Y new]]
set ram_write_n [add_cell AO21x1_ASAP7_75t_R eco1_ram_write_n [list A1 $quiet_low A2 $quiet_high B $valid_source Y new]]
foreach move $address_moves {
    lassign $move iterm parity
    move_loads [list $iterm] [expr {$parity ? [add_cell INVx1_ASAP7_75t_R eco1_ram_write [list A $ram_write_n Y new]] : $ram_write_n}]
}

# Remove the cells that drive nothing now
set removed {}
set pending $old_inputs
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {$source eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$source getInst]
    if {[is_endpoint $inst] || [llength [signal_iterms $inst out]] != 1} continue
    set inputs [lmap iterm [signal_iterms $inst in] { [$iterm getNet] getName }]
    lappend removed "[plain [$inst getName]] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
foreach cell $removed {
    note "removed $cell"
}

# Place each new cell on free sites nearest its drivers and loads
# The bank has no free sites, so fill gives way: the run of fill cells in
# one row nearest the centre of those cells that is wide enough.
proc pins_centre {cell} {
    set points {}
    foreach iterm [signal_iterms $cell in] {
        set source [driver [$iterm getNet]]
        if {$source ne ""} { lappend points [$source getInst] }
    }
    foreach iterm [signal_iterms $cell out] {
        lappend points {*}[lmap load [loads [$iterm getNet]] { $load getInst }]
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $points {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set fill {}
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row cells} $fill {
    dict set fill $row [lsort -integer -index 0 $cells]
}

# Place the cells in reverse order of their making, so that a cell's loads
# among them stand before it.
set removed_fill {}
foreach cell [lreverse $added] {
    lassign [pins_centre $cell] target_x target_y
    set width [[$cell getMaster] getWidth]
    set best {}
    dict for {row cells} $fill {
        if {abs($row - $target_y) > 20000} continue
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            set end [lindex $cells $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $cells $last 1]
            }
            if {$end - $start < $width} continue
            set cost [expr {abs($start + $width / 2 - $target_x) + abs($row + 135 - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $first $last]
            }
        }
    }
    if {$best eq ""} { error "eco: no free sites for [$cell getName]" }
    lassign $best cost row first last
    set cells [dict get $fill $row]
    set first_fill [lindex $cells $first 2]
    $cell setOrient [$first_fill getOrient]
    $cell setLocation [lindex $cells $first 0] $row
    $cell setPlacementStatus PLACED
    foreach entry [lrange $cells $first $last] {
        set inst [lindex $entry 2]
        lappend removed_fill "[plain [$inst getName]] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    dict set fill $row [lreplace $cells $first $last]
    note [format "placed %s at (%.3f, %.3f), %.2f um from its drivers' and loads' centre" [$cell getName] \
        [expr {[lindex [$cell getLocation] 0] / 1000.0}] [expr {$row / 1000.0}] [expr {$cost / 1000.0}]]
}
foreach cell $removed_fill {
    note "removed fill $cell"
}

# Legalize the new cells alone
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
foreach cell $added {
    note "added [$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
}

# Fill the gaps left, in the release's order of fill cells
filler_placement -prefix ECO1_FILLER_ [fill_masters]
global_connect
check_placement

# Route the touched nets again
# A net that gained a pin is routed anew. A net that only lost pins keeps its
# wire, and the router cuts the ends left at those pins: rerouting such nets
# whole moved their neighbours' coupling enough to change port arcs of the
# views by over 2 ps at SS.
set end_pins [net_pins]
set rerouted {}
set trimmed {}
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name]} {
        lappend rerouted $name
        continue
    }
    set before [dict get $start_pins $name]
    if {$before eq $pins} continue
    if {[llength [lmap pin $pins { if {$pin in $before} continue; set pin }]]} {
        lappend rerouted $name
    } else {
        lappend trimmed $name
    }
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    note "reroute $name"
}
foreach name $trimmed {
    note "trim $name"
}
set touched [concat $rerouted $trimmed]
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
# The ECO's nets route clean in two iterations. One that still has markers
# after the fourth will not converge (a bad start spun through 64 iterations
# in 18 minutes), so the router stops there and the marker guard below fails.
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter 4
global_connect

# Check the router's markers, and the antennas where the kit has rules
# The kit's technology LEF has no antenna rules, as the route stages say, so
# an antenna check would find nothing by construction: the stage then says
# that it checked none rather than counting zero violations.
set markers [file size $build_dir/eco_drc.rpt]
note [expr {$markers ? "router markers left, see eco_drc.rpt" : "no router markers"}]
set antenna_layers [lmap layer [[$db getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule] && ![$layer hasOxide2AntennaRule]} continue
    $layer getName
}]
if {[llength $antenna_layers]} {
    set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
    note "$antennas antenna violations"
} else {
    set antennas 0
    note "antennas not checked: the technology LEF has no antenna rules"
}

# Save before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Compare every net's wiring with the start
proc def_nets {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text $start]
    set nets {}
    foreach entry [split [string range $text [string first "\n" $text [expr {$start + 1}]] $end] ";"] {
        if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
            dict set nets $name [string trim $entry]
        }
    }
    return $nets
}
set before [def_nets $build_dir/eco_start.def]
set after [def_nets $build_dir/final.def]
set clock_changed {}
set others_changed {}
dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] eq $entry} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {[string match {*+ USE CLOCK*} $entry]} {
        lappend clock_changed $name
    } elseif {$net ne "NULL" && [$net getName] ni $touched} {
        lappend others_changed $name
    }
}
set clocks [llength [lsearch -all -glob [dict values $before] {*+ USE CLOCK*}]]
note "[llength $rerouted] nets routed anew and [llength $trimmed] trimmed"
note "[llength $others_changed] other signal nets whose wiring the router changed: $others_changed"
note "[llength $clock_changed] of $clocks clock nets with changed wiring: $clock_changed"

# Extract once and time both corners on the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}
set end_setup [worst_slack -max -corner SS]
set end_hold [worst_slack -min -corner FF]
note [format "end: setup %.1f ps at SS, hold %.1f ps at FF" $end_setup $end_hold]
file delete $build_dir/eco_paths.rpt
foreach cell $added {
    report_checks -through [$cell findITerm Y] -path_delay max -corner SS -digits 1 >> $build_dir/eco_paths.rpt
    report_checks -through [$cell findITerm Y] -path_delay min -corner FF -digits 1 >> $build_dir/eco_paths.rpt
}

check_stage final
report_stage final
close $changes

# Write the netlist without scan outputs for the equivalence check
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $build_dir/final_noscan.v

if {[llength $clock_changed]} { error "eco: the router changed the wiring of [llength $clock_changed] clock nets" }
if {$markers} { error "eco: the routed ECO has router markers, see eco_drc.rpt" }
if {$antennas} { error "eco: the routed ECO has $antennas antenna violations" }
