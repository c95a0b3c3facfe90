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
    default {
        error "eco_cases: unknown case $case"
    }
}

write_db $build_dir/start.odb
puts "eco_cases:\n$case start written"
