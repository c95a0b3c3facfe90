# Netlist of a routed level without its scan outputs, for the equivalence check
# The reference of the check leaves the scan outputs out, since scan_en is
# held at 0 there. The database is read and not written back.

set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} { error "noscan: $build_dir/final.odb has no scan outputs" }
write_verilog $build_dir/final_noscan.v
puts "noscan:\n$removed scan outputs taken off final_noscan.v"
