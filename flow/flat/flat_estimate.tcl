# Estimated parasitics for flat timing

source flow/common/platform.tcl
source flow/common/grade.tcl

set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DB)
set out_dir $::env(FLAT_LEVEL_DIR)
set vts $::env(VTS)
set build_dir [file dirname $database]
source flow/$level/settings.tcl

# Read the slow views, the macros' and those of the level's black boxes
foreach lib [corner_libs SS $vts] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty [macro_lib $macro]
}
foreach lib $::env(FLAT_BLOCK_LIBS) {
    read_liberty $lib
}
read_db $database

# Set the wire estimates of the stage that wrote the database
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_func.sdc
source $rc_tcl
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}

# Write the netlist and the estimates where sign-off puts its own
# The one set of estimates stands for every corner, because the kit has one
# set of extraction rules.
file mkdir $out_dir/layout $out_dir/parasitics
write_verilog $out_dir/layout/final.v
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
set note [open $out_dir/parasitics/estimated.txt w]
puts $note "estimated from the placement of $database"
close $note
puts "flat_estimate: $level from $database, parasitics estimated from placement"
