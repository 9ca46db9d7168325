# pau_tile views for the top: abstract and timing model of one corner
# Each corner gets a session of its own. With several corners loaded, every model would take the
# slow corner's clock to output and hide hold misses at the top.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# write_timing_model counts the clock port's driving cell into every arc (about 25 ps), so the
# tile's SDC is read from a copy without set_driving_cell.
set views $::env(TOP_DIR)/views
set source [open $::env(PROJECT_ROOT)/constraints/pau_tile_func.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set copy [open $views/pau_tile_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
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
