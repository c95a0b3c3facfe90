# Hold of scan_en into the APB-domain registers of the routed top
#
# Finds every pin that the scan_en port reaches through buffers and
# inverters, sorts them by the clock port that reaches the cell's clock pin
# through buffers, inverters and clock gates, and times the hold of scan_en
# into each pclk pin at FF in one mode, with sign-off's extracted
# parasitics. The run fails when a pclk pin has no timed hold path from
# scan_en in that mode, or when the structure cannot be traced.
#
# Environment: BLOCK, BUILD_DIR, VTS, MACROS (as every layout script),
# SCAN_EN_SDC (the mode's constraints), SCAN_EN_MODE, SCAN_EN_SPEF (FF
# parasitics), SCAN_EN_OUT (report path).

source flow/common/setup.tcl
set sdc $::env(SCAN_EN_SDC)
set mode $::env(SCAN_EN_MODE)
set spef $::env(SCAN_EN_SPEF)
set out $::env(SCAN_EN_OUT)
foreach path [list $sdc $spef $build_dir/final.odb $bank_views/${bank_master}_ff.lib] {
    if {![file isfile $path]} { error "scan_en_hold: missing input $path" }
}

read_kit_libs FF
read_liberty $bank_views/${bank_master}_ff.lib
read_liberty $sensor_views/${sensor_master}_ff.lib
read_db $build_dir/final.odb
read_spef $spef
foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER FF SIGNOFF_ROLE fast] {
    set ::$variable $value
    set ::env($variable) $value
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Buffers and inverters pass scan_en and the clocks; clock gates pass clocks
proc passes {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc clock_gate {master} {
    return [regexp {^ICG} [$master getName]]
}

# The input pins that a net reaches through buffers and inverters
proc reached_pins {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[passes [$inst getMaster]]} {
                set outs [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }]
                if {[llength $outs] != 1 || [[lindex $outs 0] getNet] eq "NULL"} {
                    error "scan_en_hold: cannot follow [$inst getName]"
                }
                lappend nets [[lindex $outs 0] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The clock port that reaches a clock pin back through buffers, inverters and clock gates
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[passes $master]} {
            set iterm [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        } elseif {[clock_gate $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
}

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "scan_en_hold: no port scan_en" }
set ends [reached_pins [$port getNet]]
if {![llength $ends]} { error "scan_en_hold: scan_en reaches no pin" }

# Sort the pins by the clock of their cell
set groups {}
foreach iterm $ends {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend groups "block [$master getName]" $iterm
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { error "scan_en_hold: [$inst getName]/[[$iterm getMTerm] getName] is on a cell without CLK" }
    set source [clock_source $clock_pin]
    if {$source eq ""} { error "scan_en_hold: no clock port traced to [$inst getName]/CLK" }
    dict lappend groups $source $iterm
}
if {![dict exists $groups pclk]} { error "scan_en_hold: scan_en reaches no pclk register" }

set report [open $out.partial w]
proc note {text} {
    puts $::report $text
    puts "scan_en_hold: $text"
}
note "mode $mode, corner FF, constraints $sdc, parasitics $spef"
dict for {group pins} $groups {
    note "scan_en reaches [llength $pins] pins of cells clocked by $group"
}

# Time the hold of scan_en into every pclk pin
set untimed {}
set worst {}
set flops 0
set gates 0
foreach iterm [dict get $groups pclk] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[clock_gate [[$iterm getInst] getMaster]]} { incr gates } else { incr flops }
    set pin [get_pins $name]
    set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min -group_path_count 1]
    if {$paths eq ""} {
        lappend untimed $name
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || !(abs($slack) < 1e30)} {
        lappend untimed $name
        continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
    }
}
note "pclk pins: $flops scan flops, $gates clock gates; [expr {$flops + $gates - [llength $untimed]}] with a timed hold path from scan_en, [llength $untimed] without"
# Names are shown without the escapes that the timer needs
proc shown {name} {
    return [string map {\\ {}} $name]
}
foreach name [lsort $untimed] {
    puts $report "untimed [shown $name]"
}
if {$worst ne ""} {
    lassign $worst slack name
    note [format "worst hold %.1f ps at %s" $slack [shown $name]]
    with_output_to_variable text {
        report_checks -from [get_ports scan_en] -to [get_pins $name] -path_delay min -format full_clock_expanded -digits 1
    }
    puts $report $text
} else {
    note "worst hold: none, no pclk pin is timed"
}
close $report
file rename -force $out.partial $out
if {[llength $untimed]} {
    error "scan_en_hold: [llength $untimed] pclk pins have no timed hold path from scan_en in $mode, see $out"
}
puts "scan_en_hold:\nevery pclk pin timed, worst hold [format %.1f [lindex $worst 0]] ps"
