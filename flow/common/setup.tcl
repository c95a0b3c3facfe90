# Stage set-up

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/layout.tcl
source flow/common/grade.tcl
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set vts $::env(VTS)
set macros $::env(MACROS)
source flow/$block/settings.tcl
if {$grade ne ""} { source flow/$block/settings_$grade.tcl }

# Read the cell and macro LEF
proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach lef [cell_lefs $::vts] {
        read_lef $lef
    }
    foreach macro $::macros {
        read_lef [macro_lef $macro]
    }
}

# Read the Liberty of one corner, or of several as named corners
# The macros have one typical view, which serves every corner.
proc read_kit_libs {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [corner_libs $corner $::vts] {
            read_liberty {*}$option $lib
        }
        foreach macro $::macros {
            read_liberty {*}$option [macro_lib $macro]
        }
    }
}

# Load the constraints and wire estimates of a stage
proc read_constraints {} {
    read_sdc $::sdc_dir/$::block\_func.sdc
    source $::rc_tcl
    set_dont_use $::dont_use_cells
}

# Limit the router to the block's layers, once tracks exist
proc set_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Stop on an unconstrained endpoint, an illegal macro or an unconnected supply
# Before the stitch the scan inputs are open, so the floorplan leaves
# endpoints out.
proc check_stage {name {floorplanning 0}} {
    set path $::build_dir/$name\_constraints.rpt
    set checks {-no_input_delay -no_output_delay -no_clock -loops}
    if {!$floorplanning} { lappend checks -unconstrained_endpoints }
    check_setup -verbose {*}$checks > $path
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} { error "$name: constraints are incomplete, see $path" }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "$name: [$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name: [$inst getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "$name: [$inst getName] overlaps [$other getName]"
            }
        }
    }

    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "$name: constraints complete, [llength $macros] macros legal, supplies connected"
}

# Count standard cells by threshold flavour, taps and fill left out
proc report_flavours {path} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} continue
        dict incr counts $tag
        incr total
    }
    set file [open $path a]
    dict for {tag count} $counts {
        puts $file [format "cells %s %d (%.1f%%)" $tag $count [expr {100.0 * $count / $total}]]
    }
    close $file
}

# Write the area and, once cells are placed, the timing of a stage
proc report_stage {name {timing 1}} {
    set path $::build_dir/$name
    set file [open $path\_summary.rpt w]
    close $file
    if {$timing} {
        report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $path\_setup.rpt
        report_checks -path_delay min -group_path_count 5 -digits 1 > $path\_hold.rpt
        report_worst_slack -max -digits 1 >> $path\_summary.rpt
        report_tns -digits 1 >> $path\_summary.rpt
        report_worst_slack -min -digits 1 >> $path\_summary.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $path\_electrical.rpt
    }
    report_design_area >> $path\_summary.rpt
    report_flavours $path\_summary.rpt
    report_cell_usage -verbose > $path\_cells.rpt
    set summary [open $path\_summary.rpt]
    puts "$name:\n[read $summary]"
    close $summary
}
