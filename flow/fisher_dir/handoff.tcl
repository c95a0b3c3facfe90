# Fisher-DIR top views for the next level

source flow/common/setup.tcl
set corner $::env(CORNER)
set name [string tolower $corner]
set views_dir $build_dir/views
file mkdir $views_dir
read_kit_lefs
read_hard_block_lefs
read_kit_libs $corner
read_hard_block_libs $corner
read_db $build_dir/final.odb

# Extract this corner's parasitics
# The extractor refuses a layout with shorts. The view is then written from
# the placement estimate, the corner has no SPEF, and the note beside the
# view says so, so that the hand-off check reports the missing SPEF.
define_process_corner -ext_model_index 0 X
file delete $views_dir/${block}_$name.spef
set extracted [expr {![catch {extract_parasitics -ext_model_file $rcx_rules} message]}]
set note [open $views_dir/${block}_$name.parasitics w]
if {$extracted} {
    write_spef $views_dir/${block}_$name.spef
    puts $note "parasitics extracted from the routed database"
} else {
    puts "handoff: extraction refused ($message), $corner view from the placement estimate"
    puts $note "parasitics estimated from placement, because the extractor refused the routed database"
}
close $note

# Time the functional mode without port drivers
# A view written with them would count the driver into every arc.
set ::clock_tree_built 1
set ::block_views 1
read_constraints
set_propagated_clock [all_clocks]
if {$extracted} {
    read_spef $views_dir/${block}_$name.spef
} else {
    estimate_parasitics -placement
}

# Write one corner's timing view, and the abstract once
write_timing_model -library_name ${block}_$name $views_dir/${block}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff:\n$corner view written"
