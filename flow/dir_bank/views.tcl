# Directory bank views

source flow/common/setup.tcl
set corner $::env(CORNER)
read_kit_libs $corner
read_db $build_dir/final.odb

# Time the routed bank at one corner, without port drivers
set ::clock_tree_built 1
set ::block_views 1
read_constraints
set_propagated_clock [all_clocks]

# Extract this corner's parasitics and time with them
file mkdir $build_dir/views
set name [string tolower $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/views/dir_bank_$name.spef
read_spef $build_dir/views/dir_bank_$name.spef

# Write one corner's timing view, and the abstract once
write_timing_model -library_name dir_bank_$name $build_dir/views/dir_bank_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/dir_bank.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views:\n$corner view written"
