# Bad start databases for the guards of the bank's ECO stage
# Each case changes one thing in a copy of the routed release bank, so that
# flow/dir_bank/eco.tcl must stop on it with the message that make expects.

source flow/common/setup.tcl
read_db $::env(ECO_CASE_SOURCE)
set block [ord::get_db_block]
set case $::env(ECO_CASE)

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_cases: no instance $name" }
    return $inst
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco_cases: [$net getName] has no driver"
}

switch $case {
    missing_register {
        # A named register that the ECO's queries cannot find
        [instance {stage2_write$_DFF_P_}] rename stage2_write_renamed
    }
    seven_ways {
        # A bank of seven ways, for which the write-back OR is not built
        odb::dbInst_destroy [instance {g_way\[7\].u_way_ram.u_macro}]
    }
    shared_cone {
        # Way 0's write enable logic also drives an unrelated register, so
        # that moving it would change that register too
        set net [[[instance {g_way\[0\].u_way_ram.u_macro}] findITerm we_in] getNet]
        while {[regexp {^(BUF|INV|HB)} [[[driver_inst $net] getMaster] getName]]} {
            set inst [driver_inst $net]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
        set load [[instance {inject_done$_SDFF_PP0_}] findITerm D]
        $load disconnect
        $load connect $net
        puts "eco_cases: inject_done D joins [$net getName], driven by [[driver_inst $net] getName]"
    }
    clock_net {
        # A net that the ECO routes anew (update_write, which gains loads),
        # marked as a clock net
        set net [[[instance {stage2_write$_DFF_P_}] findITerm D] getNet]
        $net setSigType CLOCK
        puts "eco_cases: [$net getName] marked as a clock net"
    }
    two_update_active {
        # A second OR of stage2_valid and stage2_write held low, so that the
        # query for update_active finds two nets
        set trees {}
        foreach register {{stage2_valid$_SDFF_PP0_} {stage2_write$_DFF_P_}} {
            set nets [list [[[instance $register] findITerm QN] getNet]]
            for {set i 0} {$i < [llength $nets]} {incr i} {
                foreach iterm [[lindex $nets $i] getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                    }
                }
            }
            lappend trees $nets
        }
        set found {}
        foreach inst [$block getInsts] {
            if {![string match OR2x* [[$inst getMaster] getName]]} continue
            set inputs [lmap name {A B} { [$inst findITerm $name] getNet }]
            if {([lindex $inputs 0] in [lindex $trees 0] && [lindex $inputs 1] in [lindex $trees 1]) ||
                ([lindex $inputs 1] in [lindex $trees 0] && [lindex $inputs 0] in [lindex $trees 1])} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} { error "eco_cases: [llength $found] ORs of stage2_valid and stage2_write" }
        set original [lindex $found 0]
        set copy [odb::dbInst_create $block [$original getMaster] eco_case_update_active]
        foreach name {A B} {
            [$copy findITerm $name] connect [[$original findITerm $name] getNet]
        }
        [$copy findITerm Y] connect [odb::dbNet_create $block eco_case_update_active_y]
        $copy setLocation {*}[$original getLocation]
        $copy setPlacementStatus PLACED
        puts "eco_cases: [$copy getName] copies [$original getName]"
    }
    no_fill {
        # A bank without fill or decap cells, where the ECO's cells have no
        # free sites
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
                incr count
            }
        }
        puts "eco_cases: $count fill and decap cells removed"
    }
    open_pin {
        # A named register's output left without a net, so that the ECO's
        # lookup of the pin finds nothing
        [[instance {stage2_valid$_SDFF_PP0_}] findITerm QN] disconnect
        puts "eco_cases: stage2_valid QN disconnected"
    }
    blocked_pin {
        # A routing obstruction on M2 and M3 over the D pin of a write-back
        # register, whose net the ECO routes anew, so that the router cannot
        # reach the pin without a violation
        set iterm [[instance {stage2_writeback\[0\]$_DFF_P_}] findITerm D]
        set box [$iterm getBBox]
        set tech [[ord::get_db] getTech]
        foreach name {M2 M3} {
            odb::dbObstruction_create $block [$tech findLayer $name] \
                [expr {[$box xMin] - 20}] [expr {[$box yMin] - 20}] [expr {[$box xMax] + 20}] [expr {[$box yMax] + 20}]
        }
        puts "eco_cases: M2 and M3 obstructed over [[$iterm getInst] getName] D at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
    }
    default {
        error "eco_cases: unknown case $case"
    }
}

write_db $build_dir/start.odb
puts "eco_cases:\n$case start written"
