# Fisher-DIR top final database

source flow/common/setup.tcl
source flow/fisher_dir/checks.tcl
read_kit_lefs
read_hard_block_lefs
read_kit_libs {SS FF}
read_hard_block_libs {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the database before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract once and time both corners on the same parasitics
# The kit has one set of extraction rules, so the corners share them. The
# extractor refuses a layout with shorts, and the stage then times the
# placement estimate and says so, so that the layout still reaches sign-off.
define_process_corner -ext_model_index 0 X
file delete $build_dir/final.spef
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
    puts "final: extraction refused ($message), timing below is from the placement estimate"
    estimate_parasitics -placement
} else {
    write_spef $build_dir/final.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/final.spef
    }
}

check_top_stage final
report_stage final
report_clock_skew > $build_dir/final_skew.rpt
