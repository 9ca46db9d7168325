# Final database of either level: fill, supply connections, then routed timing on extracted parasitics

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(LEVEL_DIR)/$::env(LEVEL_FINAL_SOURCE).odb
set block [ord::get_db_block]
set cells [report_cells]

# fill
# Plain fillers only: decap cells added after routing can break spacing to the wires. Each
# threshold voltage needs its own, to match the implant of the cells beside a gap.
set fillers {}
foreach vt $::env(LEVEL_VT) {
    foreach name $::env(LEVEL_FILL_CELLS) {
        lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# routed timing
# Each corner reads the extracted parasitics on its own. With one read, fast-corner hold was
# a few ps off sign-off's.
source $::env(LEVEL_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(LEVEL_RC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
read_spef -corner SS $::env(LEVEL_DIR)/final.spef
read_spef -corner FF $::env(LEVEL_DIR)/final.spef

set figures [report_corners $::env(LEVEL_DIR)/final_timing.rpt]
dict set figures cells [dict get $cells cells]
dict set figures cell_area_um2 [dict get $cells cell_area]
dict set figures slvt_pct [dict get $cells slvt_pct]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [expr {max(0, min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]))}]
    set height [expr {max(0, min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))}]
    set core_area [expr {$core_area - double($width) * $height}]
}
set core_area [expr {$core_area / ($dbu * $dbu)}]
set placed_area [expr {[dict get $cells cell_area] + [dict get $cells macro_area] + [dict get $cells tap_area]}]
dict set figures utilization_pct [expr {100 * $placed_area / $core_area}]
write_metrics $::env(LEVEL_DIR)/final_metrics.txt $figures
