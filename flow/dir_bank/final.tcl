# Directory bank final database

source flow/common/setup.tcl
read_kit_libs {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the database before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract once and time both corners on the same parasitics
# The kit has one set of extraction rules, so the corners share them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}

check_stage final
report_stage final
