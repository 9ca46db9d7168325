# pau_tile final database: fill, supply connections, then routed timing on extracted parasitics

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TILE_DIR)/route.odb
set block [ord::get_db_block]
set cells [report_cells]

# fill
# Plain fillers only: decap cells added after routing can break spacing to the wires. Each
# threshold voltage needs its own, to match the implant of the cells beside a gap.
set fillers {}
foreach vt $::env(TILE_VT) {
    foreach name $::env(TILE_FILL_CELLS) {
        lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(TILE_DIR)/final.odb
write_def $::env(TILE_DIR)/final.def
write_verilog $::env(TILE_DIR)/final.v

# routed timing
source $::env(PROJECT_ROOT)/flow/tile/corners.tcl
set ::clock_tree_built 1
read_tile_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TILE_DIR)/final.spef
read_spef -corner SS $::env(TILE_DIR)/final.spef
read_spef -corner FF $::env(TILE_DIR)/final.spef

set figures [report_corners $::env(TILE_DIR)/final_timing.rpt]
dict set figures cells [dict get $cells cells]
dict set figures cell_area_um2 [dict get $cells cell_area]
dict set figures slvt_pct [dict get $cells slvt_pct]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set placed_area [expr {[dict get $cells cell_area] + [dict get $cells macro_area] + [dict get $cells tap_area]}]
dict set figures utilization_pct [expr {100 * $placed_area / $core_area}]
write_metrics $::env(TILE_DIR)/final_metrics.txt $figures
