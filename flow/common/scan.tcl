# Scan flop swap and stitch

# Replace each plain flop by the scan flop of the same size and flavour
# The two masters have different pins, so the flop is made anew under its
# own name. SE goes to scan_en now, and SI waits for the stitch.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} { error "no net $scan_enable" }
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} continue
        set twin [$db findMaster SDFHx${size}_$suffix]
        if {$twin eq "NULL"} { error "no scan twin for $master" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

# Take a port off the tie cell that drives it, and drop the cell if it is left idle
proc free_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan: $port is read inside the block"
        }
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Join a port to a net, after freeing it
proc join_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {[$bterm getNet] ne "NULL"} { free_port $port }
    $bterm connect $net
}

# Stitch scan flops into chains by place
# Flops are ordered in columns, up one column and down the next, and the
# order is cut into chains of equal length. Chain k runs from scan_in[first
# + k] to scan_out[first + k]. Without a list of instances every scan flop
# is taken. A flop whose name matches a pattern of last_avoid never ends a
# chain.
proc stitch_scan_chains {chains column_width {last_avoid {}} {first 0} {instances {}}} {
    set block [ord::get_db_block]
    set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
    if {$instances eq ""} {
        set instances [lmap inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set inst
        }]
    }
    set flops {}
    foreach inst $instances {
        lassign [$inst getLocation] x y
        set index [expr {$x / $column}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend flops [list $index $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chains} { error "scan: $total flops for $chains chains" }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set head [expr {$chain * $total / $chains}]
        set tail [expr {($chain + 1) * $total / $chains - 1}]
        set members [lrange $flops $head $tail]

        # Move a flop that may not end the chain one place forward
        set end [lindex $members end 2]
        foreach pattern $last_avoid {
            if {[string match $pattern $end]} {
                set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
                break
            }
        }

        set port [expr {$first + $chain}]
        set in_port [$block findBTerm "scan_in\[$port\]"]
        if {$in_port eq "NULL"} { error "scan: no port scan_in\[$port\]" }
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
            $in_port connect $in_net
        }
        set previous $in_net
        foreach member $members {
            set flop [lindex $member 3]
            [$flop findITerm SI] connect $previous
            set out [$flop findITerm QN]
            set previous [$out getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[lindex $member 2]_qn"]
                $out connect $previous
            }
        }
        join_port "scan_out\[$port\]" $previous
        puts "scan: chain $port has [llength $members] flops"
    }
}
