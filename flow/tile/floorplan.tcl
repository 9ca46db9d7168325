# pau_tile floorplan: outline, rows, tracks, macros, pins and taps

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

foreach lef $::env(TILE_LEFS) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TILE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_DIR)/synth.v
link_design pau_tile

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synthesized [report_cells]

# area to place
# Each DFFHQN becomes the SDFH of its drive in the scan stage, so the outline counts that growth now.
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set growth [expr {double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $growth}]
    }
}
set cell_area [dict get $synthesized cell_area]
set macro_area [dict get $synthesized macro_area]

# outline
# The outline is fixed since RTL freeze, at the size that 54% utilization gave then, so a late
# netlist change cannot move it. Both sides are on a 1.08 um grid (20 sites, 4 rows).
set flavour [string map {VT ""} [lindex $::env(TILE_VT) 0]]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_$flavour]
set row_height 0.27
set tap_distance $::env(TILE_TAP_DISTANCE)
set core_width $::env(TILE_CORE_WIDTH)
set core_height $::env(TILE_CORE_HEIGHT)
set margin $::env(TILE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "area: cells %.1f, scan growth %.1f, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization before taps %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

set home_store [instances_of fakeram7_128x64]
set pair_queue [instances_of fakeregfile_32x46]
set accumulator [instances_of fakeregfile_128x64]
if {[llength $home_store] != 1 || [llength $pair_queue] != 1 || [llength $accumulator] != 2} {
    error "floorplan: expected one home store, one pair queue and two accumulator macros"
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The macros' pins are all on their left edge. The two accumulator halves sit in the
# southwest corner facing each other across the channel that holds their update logic, so
# they are next to the force port. The pair queue sits in the southeast corner under the
# pair port, and the home store above it on the east edge, facing the lanes.
set accumulator_width [expr {[[[$block findInst [lindex $accumulator 0]] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [lindex $accumulator 0] -orientation MY \
    -location [list $core_left $core_bottom]
place_macro -macro_name [lindex $accumulator 1] -orientation R0 \
    -location [list [expr {$core_left + $accumulator_width + $::env(TILE_ACC_CHANNEL)}] $core_bottom]

set pair_master [[$block findInst $pair_queue] getMaster]
set pair_width [expr {[$pair_master getWidth] / double($dbu)}]
set pair_height [expr {[$pair_master getHeight] / double($dbu)}]
place_macro -macro_name $pair_queue -orientation R0 \
    -location [list [expr {$core_right - $pair_width}] $core_bottom]

set home_master [[$block findInst $home_store] getMaster]
set home_width [expr {[$home_master getWidth] / double($dbu)}]
set home_height [expr {[$home_master getHeight] / double($dbu)}]
set halo $::env(TILE_MACRO_HALO)
set home_bottom [expr {$row_height * round(($core_bottom + $core_top - $home_height) / 2 / $row_height)}]
if {$home_bottom < $core_bottom + $pair_height + 2 * $halo + $row_height} {
    error "floorplan: the home store does not fit above the pair queue"
}
place_macro -macro_name $home_store -orientation R0 \
    -location [list [expr {$core_right - $home_width}] $home_bottom]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
}

# taps, and rows cut around the macros with their halo
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
    -halo_width_x $halo -halo_width_y $halo

# pins
source $::env(PROJECT_ROOT)/flow/tile/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_exclusions

report_cells
write_db $::env(TILE_DIR)/floorplan.odb
