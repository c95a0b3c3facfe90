# Bank port register latency

source flow/common/setup.tcl
set corner $::env(CORNER)
set name [string tolower $corner]
set bank_memories {fakeram_256x64 fakeram7_256x32}

# Read the routed bank at one corner
read_lef $tech_lef
foreach lef [cell_lefs $vts] {
    read_lef $lef
}
foreach memory $bank_memories {
    read_lef [macro_lef $memory]
}
foreach lib [corner_libs $corner $vts] {
    read_liberty $lib
}
foreach memory $bank_memories {
    read_liberty [macro_lib $memory]
}
read_db [file join [file dirname $bank_views] final.odb]
set ::clock_tree_built 1
set ::block_views 1
read_sdc $sdc_dir/${bank_master}_func.sdc
set_propagated_clock [all_clocks]
read_spef $bank_views/${bank_master}_$name.spef

# Average the clock arrival at the registers of the functional ports
# Scan ports are left out, because their registers are the chain ends.
# port_registers (flow/common/layout.tcl) follows each port to them.
set arrivals {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq "clk" || [string match scan_* $port] || [$bterm getSigType] ne "SIGNAL"} continue
    foreach register [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
        lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    }
}
if {[llength $arrivals] == 0} { error "bank_latency: no port register found" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

set file [open $build_dir/bank_latency_$name.tcl w]
puts $file [format "dict set bank_port_latency %s %.1f" $corner $mean]
close $file
puts [format "bank_latency:\n%s: %d port registers, mean clock arrival %.1f ps, spread %.1f ps" \
    $corner [llength $arrivals] $mean $spread]
