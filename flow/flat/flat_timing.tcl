# Flat timing across the hierarchy

source flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set bank_dir $::env(FLAT_BANK)
set out_dir $::env(FLAT_OUT)
set vts $::env(VTS)

# Take the bank and sensor names from the top's settings, which expect build_dir
set build_dir $out_dir
source flow/fisher_dir/settings.tcl
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set run ${mode}_$corner
file mkdir $out_dir

# Read one corner's views
# The bank is linked from its own netlist, so its timing view is not read.
foreach lib [corner_libs $corner $vts] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty [macro_lib $macro]
}
read_liberty $sensor_views/${sensor_master}_[string tolower $corner].lib

# Link the top with the four banks flat
read_verilog $top_dir/layout/final.v
read_verilog $bank_dir/layout/final.v
link_design fisher_dir
foreach bank $banks {
    set inst [get_cells -quiet $bank]
    if {$inst eq "" || [get_property $inst ref_name] ne $bank_master} {
        error "flat_timing: $bank is not an instance of $bank_master"
    }
    if {[llength [get_cells -quiet $bank/*]] == 0} {
        error "flat_timing: $bank is linked as an empty box, not from the bank netlist"
    }
}

# Read each level's parasitics, the banks' under their instance
# A folder that holds estimated.txt has parasitics estimated from placement,
# not extracted from routes, and the summary says so.
set parasitics {}
foreach {level dir} [list fisher_dir $top_dir $bank_master $bank_dir] {
    set spef $dir/parasitics/$corner.spef
    if {![file exists $spef]} { error "flat_timing: no parasitics $spef" }
    if {[file exists $dir/parasitics/estimated.txt]} {
        lappend parasitics "$level estimated from placement"
    } else {
        lappend parasitics "$level extracted"
    }
}
read_spef $top_dir/parasitics/$corner.spef
foreach bank $banks {
    read_spef -path $bank $bank_dir/parasitics/$corner.spef
}

# Find out whether the top has its clock tree
# Before the tree the clock port drives every register of the top on one
# net, whose delay means nothing, so every clock is then kept ideal and the
# port register clocks are not judged.
set clock_loads 0
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    if {[string first / [get_full_name [get_cells -of_objects $pin]]] < 0} { incr clock_loads }
}
set clock_tree [expr {$clock_loads <= 16}]
set ::clock_tree_built $clock_tree

# Read the mode's constraints, then the top's parasitics once more
# A port load set after the parasitics is timed wrongly until they are read
# again.
read_sdc constraints/fisher_dir_$mode.sdc
if {$clock_tree} {
    set_propagated_clock [all_clocks]
    set clocks "propagated"
} else {
    set clocks "ideal, the top has no clock tree ($clock_loads top pins on the clk port's net)"
}
read_spef $top_dir/parasitics/$corner.spef

# Time the setup side at SS and the hold side at FF
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set summary [open $out_dir/$run.summary w]
proc note {text} {
    puts $::summary $text
    puts "flat_timing: $text"
}
note "run $mode $corner"
note "parasitics [join $parasitics {, }]"
note "clocks $clocks"
with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    note "drivers without parasitics $unannotated"
}

report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/${run}_$check.rpt
note [format "worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Find the register clock pin of a path's start or end, if it is a register
proc register_clock {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_cells -of_objects $pin]
    return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] 0]
}

# Take a register's clock arrival midway between early and late
proc clock_arrival {pin} {
    if {![info exists ::arrivals($pin)]} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set ::arrivals($pin) [expr {($early + $late) / 2.0}]
    }
    return $::arrivals($pin)
}

# Report the worst paths across each bank's ports, into and out of it
set table [open $out_dir/${run}_port_clocks.tsv w]
puts $table "# $mode $corner, clocks $clocks, parasitics [join $parasitics {, }]"
puts $table "bank\tdirection\tport\ttop_register\tbank_register\ttop_arrival_ps\tbank_arrival_ps\tdifference_ps"
foreach bank $banks {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $bank/*] {
            if {[get_property $pin direction] ne $direction} continue
            if {[get_property $pin name] eq "clk"} continue
            lappend pins $pin
        }
        set side [expr {$direction eq "input" ? "in" : "out"}]
        report_checks -through $pins -path_delay $delay -group_path_count 5 -format full_clock_expanded \
            -digits 1 > $out_dir/${run}_${bank}_$side.rpt
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {$ends eq ""} {
            note "$bank $side $check no path"
        } else {
            set worst [lindex $ends 0]
            note [format "%s %s %s %.1f ps from %s to %s" $bank $side $check [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }

        # List the register pair of every port path, up to eight a port
        set pairs 0
        set unregistered 0
        set largest 0.0
        foreach pin $pins {
            set seen {}
            foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 8 -endpoint_path_count 1] {
                set start_clock [register_clock [get_property $end startpoint]]
                set end_clock [register_clock [get_property $end endpoint]]
                if {$start_clock eq "" || $end_clock eq ""} {
                    incr unregistered
                    continue
                }
                if {$direction eq "input"} {
                    set top_clock $start_clock
                    set bank_clock $end_clock
                } else {
                    set top_clock $end_clock
                    set bank_clock $start_clock
                }
                set key "[get_full_name $top_clock] [get_full_name $bank_clock]"
                if {$key in $seen} continue
                lappend seen $key
                incr pairs
                set names [list $bank $side [get_property $pin name] [get_full_name $top_clock] [get_full_name $bank_clock]]
                if {!$clock_tree} {
                    puts $table [join [concat $names {ideal ideal ideal}] "\t"]
                    continue
                }
                set top_arrival [clock_arrival $top_clock]
                set bank_arrival [clock_arrival $bank_clock]
                set difference [expr {$bank_arrival - $top_arrival}]
                set largest [expr {max($largest, abs($difference))}]
                puts $table [join [concat $names [lmap time [list $top_arrival $bank_arrival $difference] {
                    format %.1f $time
                }]] "\t"]
            }
        }
        if {$clock_tree} {
            note [format "%s %s clocks %d register pairs, largest difference %.1f ps, %d paths from or to a top port" \
                $bank $side $pairs $largest $unregistered]
        } else {
            note "$bank $side clocks $pairs register pairs, not judged with ideal clocks, $unregistered paths from or to a top port"
        }
    }
}
close $table
close $summary
