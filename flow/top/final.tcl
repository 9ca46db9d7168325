# pau_top final database: fill, supply connections, then routed timing on extracted parasitics

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TOP_DIR)/route.odb
set block [ord::get_db_block]
set cells [report_cells]

# fill
# Plain fillers only: decap cells added after routing can break spacing to the wires. Each
# threshold voltage needs its own, to match the implant of the cells beside a gap.
set fillers {}
foreach vt $::env(TOP_VT) {
    foreach name $::env(TOP_FILL_CELLS) {
        lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(TOP_DIR)/final.odb
write_def $::env(TOP_DIR)/final.def
write_verilog $::env(TOP_DIR)/final.v

# routed timing
# Each corner reads the extracted parasitics on its own. With one read, fast-corner hold was
# a few ps off sign-off's.
source $::env(TOP_FLOW)/corners.tcl
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/final.spef
read_spef -corner SS $::env(TOP_DIR)/final.spef
read_spef -corner FF $::env(TOP_DIR)/final.spef

set figures [report_corners $::env(TOP_DIR)/final_timing.rpt]
dict set figures cells [dict get $cells cells]
dict set figures cell_area_um2 [dict get $cells cell_area]
dict set figures slvt_pct [dict get $cells slvt_pct]
write_metrics $::env(TOP_DIR)/final_metrics.txt $figures
