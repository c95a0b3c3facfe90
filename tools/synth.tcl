# Synthesis of one level

lassign $argv block out_dir
if {$block eq "" || $out_dir eq ""} { error "usage: gatesyn tools/synth.tcl BLOCK OUT_DIR" }
source flow/common/platform.tcl
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow corner, then the views of macros and blocks
set vts $::env(SYNTH_VTS)
foreach lib [corner_libs SS $vts] {
    read_liberty $lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty [macro_lib $macro]
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef
foreach lef [cell_lefs $vts] {
    read_lef $lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef [macro_lef $macro]
}

# Tie cells and port buffers of the first flavour
set suffix [cell_suffix [lindex $vts 0]]
set_tie_cells -high [list TIEHIx1$suffix H] -low [list TIELOx1$suffix L]
set_port_buffer BUFx2$suffix

# Read the sources in the design's order
foreach dir $::env(SYNTH_INCLUDES) {
    read_rtl -include $dir
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $block -ignore_assertions -empty_blackboxes {*}$::env(SYNTH_FILES)

# Keep every register of the source, and in its own polarity
# Registers that are constant or equal from reset on would otherwise be
# joined, which the sign-off RTL comparison cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $block
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A speed grade's settings, which may also give its own synthesize options
set synthesize_options {}
if {[info exists ::env(SYNTH_GRADE)] && $::env(SYNTH_GRADE) ne ""} {
    source tools/synth_$::env(SYNTH_GRADE).tcl
}

synthesize -stages $out_dir/synth_stages {*}$synthesize_options

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_checks.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_results
