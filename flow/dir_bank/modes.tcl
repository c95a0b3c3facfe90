# Directory bank constraints by mode

source flow/common/setup.tcl
set mode $::env(MODE)
read_kit_libs SS
read_db $build_dir/final.odb

# Resolve the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_dir/$block\_$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $build_dir/views
write_sdc -no_timestamp $build_dir/views/dir_bank_$mode.sdc
puts "modes:\n$mode constraints written"
