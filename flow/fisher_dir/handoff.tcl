# Fisher-DIR top views for the next level

source flow/common/setup.tcl
set corner $::env(CORNER)
set name [string tolower $corner]
set handoff_dir [file join [file dirname $build_dir] handoff $block]
file mkdir $handoff_dir
read_kit_lefs
read_lef $bank_views/$bank_master.lef
read_lef $sensor_views/$sensor_master.lef
read_kit_libs $corner
read_liberty $bank_views/${bank_master}_$name.lib
read_liberty $sensor_views/${sensor_master}_$name.lib
read_db $build_dir/final.odb

# Extract this corner's parasitics
# The extractor refuses a layout with shorts. The view is then written from
# the placement estimate and the corner has no SPEF, which the make target
# reports as a failure once every corner is written.
define_process_corner -ext_model_index 0 X
file delete $handoff_dir/${block}_$name.spef
set extracted [expr {![catch {extract_parasitics -ext_model_file $rcx_rules} message]}]
if {$extracted} {
    write_spef $handoff_dir/${block}_$name.spef
} else {
    puts "handoff: extraction refused ($message), $corner view from the placement estimate"
}

# Time the functional mode without port drivers
# A view written with them would count the driver into every arc.
set ::clock_tree_built 1
set ::block_views 1
read_constraints
set_propagated_clock [all_clocks]
if {$extracted} {
    read_spef $handoff_dir/${block}_$name.spef
} else {
    estimate_parasitics -placement
}

# Write one corner's timing view, and the abstract once
write_timing_model -library_name ${block}_$name $handoff_dir/${block}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$block.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff:\n$corner view written"
