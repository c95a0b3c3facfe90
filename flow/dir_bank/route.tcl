# Directory bank routing

source flow/common/setup.tcl
read_kit_libs {SS FF}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

# Route globally with room kept per layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair slew and load, setup, then hold at both corners, on global-route wires
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# Check antennas
# The kit's technology LEF has no antenna rules, so there is nothing to
# repair and the check finds nothing by construction.
check_antennas -report_file $build_dir/route_antennas.rpt

# Fill the rows in every flavour and join the fill to the rails
filler_placement [fill_masters]
global_connect
check_placement

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
global_connect

check_stage route
save_stage route
report_stage route 0
