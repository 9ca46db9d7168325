# pau_top routing: global route, repair on its parasitics, detailed route

read_db $::env(TOP_DIR)/cts.odb
source $::env(TOP_FLOW)/corners.tcl
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# global route
# Signals stay on M2 to M7. M8 and M9 carry only the grid.
set layers M2-$::env(TOP_MAX_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(TOP_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(TOP_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $::env(TOP_DIR)/route_pre_repair.rpt

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TOP_REPAIR_TNS) -verbose
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set figures [report_corners $::env(TOP_DIR)/route_grt_timing.rpt]

# antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
set antennas [check_antennas]
dict set figures antenna_violations $antennas
if {$antennas > 0} {
    error "route: $antennas antenna violations, and the kit has no diode cell"
}

# detailed route
detailed_route -output_drc $::env(TOP_DIR)/route_drc.rpt -output_maze $::env(TOP_DIR)/route_maze.log -verbose 1
set markers 0
if {[file exists $::env(TOP_DIR)/route_drc.rpt]} {
    set report [open $::env(TOP_DIR)/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
dict set figures router_violations $markers
puts "route: $markers router violations"

write_metrics $::env(TOP_DIR)/route_metrics.txt $figures
write_db $::env(TOP_DIR)/route.odb
