# Directory bank placement

source flow/common/setup.tcl
read_kit_libs SS
read_db $build_dir/floorplan.odb
read_constraints
set_layers

# Place roughly, then stitch the chains by place
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_column_width

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize, then repair setup on placed wires
detailed_placement
estimate_parasitics -placement
repair_setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
check_stage place
save_stage place
report_stage place

# Write the netlist without scan outputs for the equivalence check
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $build_dir/place_noscan.v
