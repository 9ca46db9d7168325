# Routing of either level: global route, repair on its parasitics, detailed route

read_db $::env(LEVEL_DIR)/cts.odb
source $::env(LEVEL_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(LEVEL_RC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# global route
# The tile's signals stay on M2 to M5, under the top's M6 and M7. The top's stay on M2 to M7,
# under its grid on M8 and M9.
set layers M2-$::env(LEVEL_MAX_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(LEVEL_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(LEVEL_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(LEVEL_DIR)/route_congestion.rpt -verbose
estimate_level_parasitics global_routing
report_corners $::env(LEVEL_DIR)/route_pre_repair.rpt

# repair on global-route parasitics
# A level may ask for slew and capacitance margins here, as nothing repairs them after routing.
set margins {}
foreach {setting option} {LEVEL_SLEW_MARGIN -slew_margin LEVEL_CAP_MARGIN -cap_margin} {
    if {[info exists ::env($setting)] && $::env($setting) ne ""} {
        lappend margins $option $::env($setting)
    }
}
repair_design {*}$margins
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_level_parasitics global_routing
repair_timing -setup -setup_margin $::env(LEVEL_SETUP_MARGIN) -repair_tns $::env(LEVEL_REPAIR_TNS) -verbose
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_level_parasitics global_routing
set figures [report_corners $::env(LEVEL_DIR)/route_grt_timing.rpt]

# antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
set antennas [check_antennas]
dict set figures antenna_violations $antennas
if {$antennas > 0} {
    error "route: $antennas antenna violations, and the kit has no diode cell"
}

# detailed route
# The database before it lets a run be judged, or routed again, from global route.
write_db $::env(LEVEL_DIR)/route_global.odb
detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -output_maze $::env(LEVEL_DIR)/route_maze.log -verbose 1
set markers 0
if {[file exists $::env(LEVEL_DIR)/route_drc.rpt]} {
    set report [open $::env(LEVEL_DIR)/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
dict set figures router_violations $markers
puts "route: $markers router violations"

write_metrics $::env(LEVEL_DIR)/route_metrics.txt $figures
write_db $::env(LEVEL_DIR)/route.odb
