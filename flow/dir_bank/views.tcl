# Directory bank views

source flow/common/setup.tcl
set corner $::env(CORNER)
read_kit_libs $corner
read_db $build_dir/clock.odb

# Time the built tree at one corner, without port drivers
set ::clock_tree_built 1
set ::block_views 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Write one corner's timing view, and the abstract once
file mkdir $build_dir/views
set name [string tolower $corner]
write_timing_model -library_name dir_bank_$name $build_dir/views/dir_bank_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/dir_bank.lef
}
puts "views:\n$corner view written"
