# Start of either level's clock tree stage, and the repair and figures that follow the tree

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(LEVEL_DIR)/place.odb
source $::env(LEVEL_FLOW)/corners.tcl
read_flow_sdc
source $::env(LEVEL_RC)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-$::env(LEVEL_MAX_LAYER) -clock M4-$::env(LEVEL_MAX_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [dict get [report_cells] cells]

# mean centre of the pins ITERMS, {x y} in dbu
proc pins_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    return [list $x $y]
}

# timing repair after the tree
# The caller reads the constraints again first, with propagated clocks and placement parasitics.
proc repair_clocked_design {} {
    report_corners $::env(LEVEL_DIR)/cts_pre_repair.rpt
    repair_design
    repair_timing -setup -setup_margin $::env(LEVEL_SETUP_MARGIN) -repair_tns $::env(LEVEL_REPAIR_TNS) -verbose
    repair_hold
    detailed_placement
    check_placement -verbose
    global_connect
}

# cell figures and the clock buffers, whose names match PATTERN
proc clock_stage_figures {figures pattern} {
    set cells [report_cells]
    dict set figures cells [dict get $cells cells]
    dict set figures cell_area_um2 [dict get $cells cell_area]
    dict set figures slvt_pct [dict get $cells slvt_pct]
    dict set figures cells_added [expr {[dict get $cells cells] - $::cells_before}]
    set clock_buffers 0
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            incr clock_buffers
        }
    }
    dict set figures clock_buffers $clock_buffers
    return $figures
}
