# pau_tile views for the top: abstract and timing model of one corner, before the tile is routed
source $::env(PROJECT_ROOT)/flow/common/views.tcl

# Each corner is written by a run of its own, as in the tile flow.
read_libraries $::env(VIEW_LIBS)
read_db $::env(VIEW_SOURCE)

# constraints without the driving cell
set views $::env(TOP_DIR)/views
write_sdc_copy $::env(PROJECT_ROOT)/constraints/pau_tile_func.sdc $views/pau_tile_views.sdc
read_sdc $views/pau_tile_views.sdc

# Before the tile's clock tree the model has ideal clocks, so the views are estimates until
# the tile is routed.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file rootname [file tail $::env(VIEW_SOURCE)]] ne "place"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name pau_tile_$corner -cell_name pau_tile $views/pau_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pau_tile.lef
}
