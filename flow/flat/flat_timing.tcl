# Flat timing across the hierarchy

source flow/common/platform.tcl
source flow/common/grade.tcl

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
puts "flat_timing: $run, top $top_dir, bank $bank_dir, output $out_dir"

# Check every input before the long reads
set sdc_file $sdc_dir/fisher_dir_$mode.sdc
foreach path [list $top_dir/layout/final.v $bank_dir/layout/final.v $top_dir/parasitics/$corner.spef \
        $bank_dir/parasitics/$corner.spef $top_dir/report.json $bank_dir/report.json $sdc_file \
        $sensor_views/${sensor_master}_[string tolower $corner].lib] {
    if {![file isfile $path]} { error "flat_timing: missing input $path" }
}

# Record which sign-off runs the layouts come from
set provenance {}
foreach {level dir} [list fisher_dir $top_dir $bank_master $bank_dir] {
    set report [open $dir/report.json]
    set text [read $report]
    close $report
    # An ECO's configuration names a variant of the level, such as fisher_dir-eco1
    if {![regexp {"name":\s*"([^"]*)"} $text -> name] || ($name ne $level && ![string match "$level-*" $name])} {
        error "flat_timing: $dir/report.json is not a sign-off report of $level"
    }
    set digest [lindex [exec sha256sum $dir/report.json] 0]
    if {![regexp {^[0-9a-f]{64}$} $digest]} { error "flat_timing: no sha256 of $dir/report.json" }
    lappend provenance "input $level $dir report.json sha256 $digest"
}

# Write each output under a partial name, renamed once the run is complete
# A failed run then leaves no output that looks whole, not even an older one.
set output_files {}
proc open_output {name} {
    file delete -force $::out_dir/$name
    lappend ::output_files $name
    return [open $::out_dir/$name.partial w]
}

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

# Read the mode's constraints as sign-off does, then the top's parasitics
# once more. A port load set after the parasitics is timed wrongly until
# they are read again.
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
if {$clock_tree} {
    set_propagated_clock [all_clocks]
    set clocks "propagated"
} else {
    set clocks "ideal, the top has no clock tree ($clock_loads top pins on the clk port's net)"
}
read_spef $top_dir/parasitics/$corner.spef

# Collect the ports whose setup or hold a false path of the SDC leaves out
# The 1.0 GHz grade leaves the setup of scan_out to the shift mode. Only
# false paths from or to ports alone are collected; others name no port.
set stream [open $sdc_file]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set excepted {}
foreach command [regexp -all -inline -line {^set_false_path .*$} $text] {
    if {![regexp {^set_false_path (-setup |-hold )?-(from|to) \[get_ports (?:\{([^\{\}]+)\}|([^\s\{\}\[\]]+))\]$} $command \
            -> limit side braced plain]} {
        if {[regexp {get_ports} $command]} { error "flat_timing: unparsed false path in $sdc_file: $command" }
        continue
    }
    set names [expr {$braced ne "" ? $braced : $plain}]
    foreach name [expr {$limit eq "" ? {setup hold} : [string trim [string range $limit 1 end]]}] {
        foreach port [get_ports $names] {
            dict lappend excepted [list $name $side] [get_full_name $port]
        }
    }
}

# Tell whether a false path leaves out every path of one check from or to the given ports
proc excepted {check side ports} {
    if {![dict exists $::excepted [list $check $side]]} { return 0 }
    foreach port $ports {
        if {[get_full_name $port] ni [dict get $::excepted [list $check $side]]} { return 0 }
    }
    return 1
}

# Tell whether every path of one check through the given bank pins ends at, or starts
# from, ports that a false path leaves out
proc excepted_through {check pins} {
    if {[get_property [lindex $pins 0] direction] eq "output"} {
        set ends [get_fanout -from $pins -endpoints_only]
        set side to
    } else {
        set ends [get_fanin -to $pins -startpoints_only]
        set side from
    }
    set ports [get_ports -quiet [lmap end $ends { get_full_name $end }]]
    return [expr {[llength $ports] == [llength $ends] && [llength $ports] > 0 && [excepted $check $side $ports]}]
}

# Time the setup side at SS and the hold side at FF
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set summary [open_output $run.summary]
proc note {text} {
    puts $::summary $text
    puts "flat_timing: $text"
}
note "run $mode $corner"
foreach line $provenance {
    note $line
}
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
set table [open_output ${run}_port_clocks.tsv]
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

# Find the worst path of one check among the paths that the options select
# Returns {slack startpoint endpoint}, or nothing when no path is timed.
proc worst_path {check args} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst {}
    foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || !(abs($slack) < 1e30)} {
            error "flat_timing: $check slack '$slack' is no finite number ($args)"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Tell whether case analysis holds every given pin or port at 0 or 1
proc held_constant {objects} {
    foreach object $objects {
        with_output_to_variable text { report_constant $object }
        set values [regexp -all -inline -line {^[^\s\[]\S* (\S+)} $text]
        if {$values eq ""} { error "flat_timing: report_constant gave nothing for [get_full_name $object]" }
        foreach {line value} $values {
            if {$value ni {0 1}} { return 0 }
        }
    }
    return 1
}

# Group pins or ports by bus and direction, the bit index dropped
proc buses {objects} {
    set found {}
    foreach object $objects {
        regsub {\[[0-9]+\]$} [get_property $object name] {} bus
        set side [expr {[get_property $object direction] eq "input" ? "in" : "out"}]
        dict lappend found [list $bus $side] $object
    }
    return $found
}

proc slack_cells {worst} {
    lassign $worst slack start end
    return [list [format %.1f $slack] $start $end]
}

set header "# $mode $corner, clocks $clocks, parasitics [join $parasitics {, }]"

# Report the worst path through each port bus of each bank copy
# A bus that case analysis holds at a constant carries no path, and its
# rows say so. Any other bus without a path stops the run.
set table [open_output ${run}_port_slack.tsv]
puts $table $header
puts $table "bank\tport\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach bank $banks {
    set groups [buses [get_pins $bank/*]]
    dict unset groups {clk in}
    set worst_bank {}
    foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
        lassign $key bus side
        set pins [dict get $groups $key]
        foreach check {setup hold} {
            set worst [worst_path $check -through $pins]
            if {$worst ne ""} {
                puts $table [join [concat [list $bank $bus $side $check] [slack_cells $worst]] "\t"]
                if {![dict exists $worst_bank $check] || [lindex $worst 0] < [lindex [dict get $worst_bank $check] 0]} {
                    dict set worst_bank $check [concat $worst $bus]
                }
            } elseif {[held_constant $pins]} {
                puts $table [join [list $bank $bus $side $check constant - -] "\t"]
            } elseif {[excepted_through $check $pins]} {
                puts $table [join [list $bank $bus $side $check false - -] "\t"]
            } else {
                error "flat_timing: no $check path through $bank/$bus, whose [llength $pins] pins are not held constant"
            }
        }
    }
    foreach check {setup hold} {
        if {![dict exists $worst_bank $check]} { error "flat_timing: no $check path through any port of $bank" }
        lassign [dict get $worst_bank $check] slack start end bus
        puts [format "flat_timing: %s %d port buses, worst %s %.1f ps at %s" \
            $bank [dict size $groups] $check $slack $bus]
    }
}
close $table

# Collect the port budgets as the SDC set them
# The written SDC holds one line per port and limit, so each port's input
# and output delays can be read back from it.
write_sdc $out_dir/${run}_constraints.sdc
set budgets {}
set stream [open $out_dir/${run}_constraints.sdc]
set delay_lines 0
while {[gets $stream line] >= 0} {
    if {![string match "set_*put_delay *" $line]} continue
    if {![regexp {^set_(?:input|output)_delay (-?[0-9.]+) .*\[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
        error "flat_timing: unparsed delay in the written SDC: $line"
    }
    set limits [regexp -all -inline { -(min|max) } $line]
    if {$limits eq ""} {
        set limits {max min}
    } else {
        set limits [lmap {match limit} $limits { set limit }]
    }
    foreach limit $limits {
        dict lappend budgets [list $port $limit] $value
    }
    incr delay_lines
}
close $stream
if {$delay_lines == 0} { error "flat_timing: the written SDC sets no port delay" }
puts "flat_timing: $delay_lines port delays in the $mode constraints"

# Report the worst path from or to each interface of the top
# Clocks and resets are left out, every other port must belong to one
# interface, and every port of an interface needs its budget unless case
# analysis holds it.
set interfaces {
    {south request} {req_valid req_data} {}
    {south acknowledgment} {ack_valid ack_data} {}
    {south egress} {} {egr_valid egr_message egr_mask}
    {south credits} {egr_credit} {req_credit ack_credit}
    {west pass-through} {pt_w2e_in} {pt_e2w_out}
    {east pass-through} {pt_e2w_in} {pt_w2e_out}
    {north APB} {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata} {apb_prdata apb_pready apb_pslverr err_irq}
    {scan} {scan_en scan_in} {scan_out}
}
set port_groups [buses [get_ports *]]
foreach key {{clk in} {pclk in} {rst_n in} {presetn in}} {
    if {![dict exists $port_groups $key]} { error "flat_timing: the top has no port [lindex $key 0]" }
    dict unset port_groups $key
}
set table [open_output ${run}_interfaces.tsv]
puts $table $header
puts $table "interface\tdirection\tports\tcheck\tbudget_ps\tslack_ps\tstartpoint\tendpoint"
foreach {interface inputs outputs} $interfaces {
    foreach side {in out} names [list $inputs $outputs] {
        if {$names eq ""} continue
        set ports {}
        foreach name $names {
            if {![dict exists $port_groups [list $name $side]]} {
                error "flat_timing: $interface has no $side port $name"
            }
            lappend ports {*}[dict get $port_groups [list $name $side]]
            dict unset port_groups [list $name $side]
        }
        set option [expr {$side eq "in" ? "-from" : "-to"}]
        foreach check {setup hold} {
            set limit [expr {$check eq "setup" ? "max" : "min"}]
            set values {}
            set held 0
            foreach port $ports {
                set key [list [get_full_name $port] $limit]
                if {[dict exists $budgets $key]} {
                    # A port timed against both clocks has one delay for each
                    set port_delay [tcl::mathfunc::$limit {*}[dict get $budgets $key]]
                    lappend values [format %.0f $port_delay]
                } elseif {[held_constant [list $port]]} {
                    incr held
                } else {
                    error "flat_timing: $interface port [get_full_name $port] has no -$limit delay"
                }
            }
            set cells [list $interface $side [join $names ,] $check]
            set worst [worst_path $check $option $ports]
            if {$worst ne ""} {
                lappend cells [join [lsort -unique -real $values] ,] {*}[slack_cells $worst]
            } elseif {$held == [llength $ports]} {
                lappend cells - constant - -
            } elseif {[excepted $check [expr {$side eq "in" ? "from" : "to"}] $ports]} {
                lappend cells [join [lsort -unique -real $values] ,] false - -
            } else {
                error "flat_timing: no $check path $option the $side ports of $interface"
            }
            puts $table [join $cells "\t"]
            puts "flat_timing: $interface $side $check [lrange $cells 4 5],\
                $held of [llength $ports] ports held constant"
        }
    }
}
if {[dict size $port_groups] > 0} {
    error "flat_timing: ports in no interface: [join [lmap key [dict keys $port_groups] {lindex $key 0}] {, }]"
}
close $table

# Report the worst path into and out of the sensor
set sensors [get_cells -hierarchical -quiet -filter "ref_name == $sensor_master"]
if {[llength $sensors] != 1} { error "flat_timing: [llength $sensors] instances of $sensor_master" }
set sensor [get_full_name [lindex $sensors 0]]
set groups [buses [get_pins $sensor/*]]
if {![dict exists $groups {clk in}]} { error "flat_timing: $sensor has no clk pin" }
dict unset groups {clk in}
set table [open_output ${run}_sensor.tsv]
puts $table $header
puts $table "instance\tpin\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
    lassign $key bus side
    set pins [dict get $groups $key]
    set option [expr {$side eq "in" ? "-to" : "-through"}]
    foreach check {setup hold} {
        set worst [worst_path $check $option $pins]
        if {$worst eq ""} { error "flat_timing: no $check path $option $sensor/$bus" }
        puts $table [join [concat [list $sensor $bus $side $check] [slack_cells $worst]] "\t"]
        puts [format "flat_timing: %s/%s %s %.1f ps" $sensor $bus $check [lindex $worst 0]]
    }
}
close $table

# Keep the outputs of the complete run
close $summary
foreach name $output_files {
    file rename -force $out_dir/$name.partial $out_dir/$name
}
puts "flat_timing: $run complete, [join $output_files {, }]"
