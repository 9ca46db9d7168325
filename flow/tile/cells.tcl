# Cell count, area and threshold-voltage mix of the block in the database
proc report_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set taps 0
    set tap_area 0.0
    set macros 0
    set macro_area 0.0
    array set flavour {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $inst_area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $inst_area}]
        } else {
            incr cells
            set area [expr {$area + $inst_area}]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
                incr flavour($tag)
            }
        }
    }
    puts [format "cells %d, cell area %.1f um2, macros %d (%.1f um2), taps %d" \
        $cells $area $macros $macro_area $taps]
    puts [format "flavours: RVT %d, LVT %d, SLVT %d (SLVT %.1f%% of cells)" \
        $flavour(R) $flavour(L) $flavour(SL) [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
    return [dict create cells $cells cell_area $area macro_area $macro_area tap_area $tap_area \
        slvt_pct [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
}
