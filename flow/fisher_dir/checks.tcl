# Fisher-DIR top stage checks

# Check constraints, macros and supplies as check_stage does
# The top's resets have a bound and no input delay, and some inputs that the
# RTL leaves unread show as unconstrained ends, as do the first stages of
# the reset synchronizers behind them. Anything else fails the stage.
proc check_top_stage {name} {
    set path $::build_dir/$name\_constraints.rpt
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -loops -unconstrained_endpoints > $path
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set accepted 0
    set faults {}
    foreach line $lines {
        set item [string trim $line]
        if {$item eq "" || [string match Warning:* $item]} continue
        if {$item in {rst_n presetn} || [regexp {^(req_data|ack_data|apb_paddr|apb_penable)\[?[0-9]*\]?$} $item]
                || [regexp {^u_reset_(core|apb)\.first_stage\S*/D$} $item]} {
            incr accepted
            continue
        }
        lappend faults $item
    }
    if {[llength $faults]} { error "$name: [llength $faults] unexpected items in $path, first [lindex $faults 0]" }

    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "$name: [$inst getName] is not fixed" }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "$name: $accepted known items in $path, macros fixed, supplies connected"
}
