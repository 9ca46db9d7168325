# pau_tile power grid: M1/M2 rails, M5 straps that are the block's supply pins, macro connections

read_db $::env(TILE_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's M8 straps, about 10 um apart, drop onto every M5 strap that they cross. VDD and
# VSS straps alternate every half pitch, symmetric about the core's vertical centre line, so
# that the mirrored copy of the tile has its straps at the same places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set pitch $::env(TILE_STRAP_PITCH)
set width $::env(TILE_STRAP_WIDTH)
set first [expr {fmod($core_width, $pitch) / 2}]
if {$first < 0.5} {
    set first [expr {$first + $pitch / 2}]
}
set offset [format %.3f $first]
set spacing [format %.3f [expr {$pitch / 2 - $width}]]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply pins are M4 bars across their whole width, under the M5 straps.
define_pdn_grid -name macros -macro -default -halo [lrepeat 4 $::env(TILE_MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# strap columns, for the record
foreach net {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                lappend columns [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
            }
        }
    }
    puts "$net straps at [lsort -unique -real $columns]"
}

write_db $::env(TILE_DIR)/pdn.odb
