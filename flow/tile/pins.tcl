# Pin edges of pau_tile, and pin_exclusions for place_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# broadcast, drain return, status, clock, reset and test north, pairs and forces south
clear_io_pin_constraints
set north {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        pair_* - force_* {
            lappend south $name
        }
        bcast_* - acc_* - lane_free - sweep_busy - tile_idle - tile_id* - rst_core_n - scan_en - test_mode {
            lappend north $name
        }
        clk_core - scan_in* - scan_out* {
        }
        default {
            error "pins: port $name has no edge"
        }
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# The clock enters in the middle of the edge, so the mirrored copy takes it at the same place.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk_core -region top:[expr {$middle - 1}]-[expr {$middle + 1}]

# Chain N serves the Nth quarter of the scan flops from west to east (stitch.tcl): its
# input lies above the quarter's west half and its output above the east half.
set quarter [expr {$die_width / $::env(TILE_SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
    set scan_in [expr {($chain + 0.25) * $quarter}]
    set scan_out [expr {($chain + 0.75) * $quarter}]
    set_io_pin_constraint -pin_names "scan_in\[$chain\]" -region top:[expr {$scan_in - 1}]-[expr {$scan_in + 1}]
    set_io_pin_constraint -pin_names "scan_out\[$chain\]" -region top:[expr {$scan_out - 1}]-[expr {$scan_out + 1}]
}

# no pins on the east and west edges, nor under a macro that stands on the south edge
set pin_exclusions {-exclude left:* -exclude right:*}
set core_bottom [[$block getCoreArea] yMin]
set halo $::env(TILE_MACRO_HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - $core_bottom < $halo * $dbu} {
        set from [expr {max(0.0, [$box xMin] / double($dbu) - $halo)}]
        set to [expr {min($die_width, [$box xMax] / double($dbu) + $halo)}]
        lappend pin_exclusions -exclude bottom:$from-$to
    }
}
