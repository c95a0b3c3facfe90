# Layout procedures shared by the bank, the top and the ECO stage

# Fill masters, widest first, for each flavour in turn
# Each flavour has its own implant layer, so a gap beside a cell takes fill
# of that cell's flavour. Decaps go first, because narrow fill alone gave
# about 120,000 instances in the bank against some 17,000.
proc fill_masters {} {
    set masters {}
    foreach vt $::vts {
        foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters $size[cell_suffix $vt]
        }
    }
    return $masters
}

# Follow a port's net through buffers and inverters to its registers
# An input is followed forward from the port, an output backward. Supply
# pins and unconnected pins end the walk.
proc port_registers {net input_side} {
    set registers {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst in $seen || $input_side != [$iterm isInputSignal]} continue
            lappend seen $inst
            if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                lappend registers $inst
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next isInputSignal] == $input_side || [$next getNet] eq "NULL"} continue
                if {[[$next getMTerm] getSigType] in {POWER GROUND}} continue
                lappend pending [$next getNet]
            }
        }
    }
    return $registers
}

# Read the LEF of the hardened blocks that the level places
# The top's settings list them as pairs of view folder and master; the bank
# places none.
proc read_hard_block_lefs {} {
    foreach {views master} $::hard_blocks {
        read_lef $views/$master.lef
    }
}

# Read the hardened blocks' Liberty at each corner, as read_kit_libs does
proc read_hard_block_libs {corners} {
    foreach corner $corners {
        set name [string tolower $corner]
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach {views master} $::hard_blocks {
            read_liberty {*}$option $views/${master}_$name.lib
        }
    }
}

# Repair setup, aiming for the margin that a grade's settings may give
# The release's settings give none, so its runs repair as before.
proc repair_setup {} {
    if {[info exists ::setup_margin]} {
        repair_timing -setup -setup_margin $::setup_margin
    } else {
        repair_timing -setup
    }
}
