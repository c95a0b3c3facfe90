# Fisher-DIR top routing

source flow/common/setup.tcl
source flow/fisher_dir/checks.tcl
read_kit_lefs
read_hard_block_lefs
read_kit_libs {SS FF}
read_hard_block_libs {SS FF}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

# Repair slew, load and fanout on placed wires
# On global-route wires the repair also buffers every net into or over the
# banks against crosstalk, which no limit asks for, and those buffers, over
# 11,000 of them, crowd the band.
estimate_parasitics -placement
repair_design
detailed_placement

# Count the gcells of a global route with more wires than tracks
# The report also lists gcells that are exactly full, which the detailed
# router can take.
proc congested_gcells {path} {
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set count 0
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        if {$usage > $capacity} { incr count }
    }
    close $file
    return $count
}

# Route globally with room kept per layer
# A global route with more than a few gcells over their tracks does not close
# in detail, so the stage stops there. It counts them itself, because the
# router stops at its first overflow, and a few single-track overflows are
# left to the detailed router. The log has the usage and overflow of each
# layer.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/route_congestion.rpt -verbose
set congested [congested_gcells $build_dir/route_congestion.rpt]
puts "route: $congested congested gcells at global route"
if {$congested > $route_congestion_limit} { error "route: $congested congested gcells at global route, see $build_dir/route_congestion.rpt" }
estimate_parasitics -global_routing
report_stage global_route

# Repair timing on global-route wires, then route the changes again
repair_setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route_congestion_repaired.rpt
set congested [congested_gcells $build_dir/route_congestion_repaired.rpt]
puts "route: $congested congested gcells after repair"
if {$congested > $route_congestion_limit} { error "route: $congested congested gcells after repair, see $build_dir/route_congestion_repaired.rpt" }
estimate_parasitics -global_routing
report_stage global_route_repaired

# Check antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing
# by construction.
check_antennas -report_file $build_dir/route_antennas.rpt

# Fill the rows in every flavour and join the fill to the rails
filler_placement [fill_masters]
global_connect
check_placement

# Route in detail within a time budget
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 -droute_time_limit $detail_route_seconds
global_connect

check_top_stage route
save_stage route
report_stage route 0

# Count the markers left
# The stage goes on with markers so that the layout reaches sign-off, whose
# routing check fails on any of them.
set file [open $build_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "route: $markers markers left by the router, see $build_dir/route_drc.rpt"
