# pau_tile placement: global placement, scan chains, port buffers, repair, detailed placement

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TILE_DIR)/scan.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TILE_LIBS) {
    read_liberty $lib
}
read_sdc $::env(PROJECT_ROOT)/constraints/pau_tile_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-$::env(TILE_MAX_LAYER) -clock M4-$::env(TILE_MAX_LAYER)
set density $::env(TILE_PLACE_DENSITY)

# first placement, for the pins
remove_buffers
global_placement -skip_io -density $density
source $::env(PROJECT_ROOT)/flow/tile/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_exclusions

# global placement
global_placement -timing_driven -routability_driven -density $density
write_db $::env(TILE_DIR)/global.odb

# scan chains and port buffers
source $::env(PROJECT_ROOT)/flow/tile/stitch.tcl
buffer_ports -inputs -outputs

# buffer_ports skips the inputs under case analysis
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(TILE_VT) 0]]
foreach port {scan_en test_mode} {
    set box [[$block findBTerm $port] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net $port -buffer_cell $buffer -location $location \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# repair
# scan_en is held at 0 in the functional mode and at 1 in the shift mode, so no mode times it,
# but its net reaches every scan flop. The case analysis is lifted for the repair, so that the
# net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $::env(TILE_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# port paths against their budgets
set inputs [all_inputs -no_clocks]
report_checks -path_delay max -from $inputs -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 1 >> $report
set input_slack [get_property [lindex [find_timing_paths -path_delay max -from $inputs] 0] slack]
set output_slack [get_property [lindex [find_timing_paths -path_delay max -to [all_outputs]] 0] slack]
puts [format "ports: worst input path slack %.1f ps, worst output path slack %.1f ps" $input_slack $output_slack]
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
report_design_area
set cells [report_cells]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set placed_area [expr {[dict get $cells cell_area] + [dict get $cells macro_area] + [dict get $cells tap_area]}]
set metrics [open $::env(TILE_DIR)/place_metrics.txt w]
puts $metrics [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $metrics [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $metrics [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold_wns]]
puts $metrics [format "input_slack_ps %.1f" $input_slack]
puts $metrics [format "output_slack_ps %.1f" $output_slack]
puts $metrics "cells [dict get $cells cells]"
puts $metrics [format "cell_area_um2 %.1f" [dict get $cells cell_area]]
puts $metrics [format "slvt_pct %.1f" [dict get $cells slvt_pct]]
puts $metrics [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $metrics [format "utilization_pct %.1f" [expr {100 * $placed_area / $core_area}]]
close $metrics

# congestion estimate, routes dropped again
set_global_routing_layer_adjustment M2-$::env(TILE_MAX_LAYER) 0.25
global_route -allow_congestion -verbose
grt::clear_route_guides

write_def $::env(TILE_DIR)/place.def

# picture without the supply nets
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(TILE_DIR)/place.png
write_db $::env(TILE_DIR)/place.odb
