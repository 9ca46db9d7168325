# pau_tile clock tree: tree for clk_core, timing repair at SS and FF, detailed placement

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TILE_DIR)/place.odb
source $::env(PROJECT_ROOT)/flow/tile/corners.tcl
read_flow_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-$::env(TILE_MAX_LAYER) -clock M4-$::env(TILE_MAX_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [dict get [report_cells] cells]

# macro clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops around them. Their clock pins are taken off now and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# clock tree
set flavour [string map {VT ""} [lindex $::env(TILE_VT) 0]]
set buffers [lmap size $::env(TILE_CLOCK_BUFFERS) { format BUFx%s_ASAP7_75t_%s $size $flavour }]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -buf_list $buffers -root_buf [lindex $buffers end]

# macro clock pins onto the register tree
# The SRAM clock pins are heavy (25 fF each), so each macro gets a buffer of its own. It hangs
# on the tree net, ungated and near the macro, whose arrival plus the buffer comes closest to
# the registers' mean arrival at SS. The buffer stands a third of the way from the macro to that
# net's driver: at the macro's edge it ended the rows there, whose rails are fed from one side
# only, and was the worst spot of the tile's IR drop.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk_core SS]

proc ungated {net} {
    global ungated_nets
    if {[info exists ungated_nets($net)]} {
        return $ungated_nets($net)
    }
    set result 0
    if {[llength [$net getBTerms]] > 0} {
        set result 1
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[string match BUF* [[$driver getMaster] getName]]} {
                    set result [ungated [[$driver findITerm A] getNet]]
                }
            }
        }
    }
    set ungated_nets($net) $result
    return $result
}

set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![ungated $net]} {
        continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$output getName]] vertices] 0] rise]
    set latency [sta::time_sta_ui [dict get $arrival clk_core SS]]
    lappend taps [list {*}[$inst getLocation] $net $latency]
}

set macro_buffer [lindex $buffers end]
set buffer_delay 70.0
set wire_weight 0.2
set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm original
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    set best {}
    set best_cost inf
    foreach tap $taps {
        lassign $tap tap_x tap_y net latency
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($latency + $buffer_delay - $target) + $wire_weight * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    lassign $best tap_x tap_y net latency
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] ${name}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    $buffer setLocation [expr {round($x + ($tap_x - $x) / 3.0)}] [expr {round($y + ($tap_y - $y) / 3.0)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked from %s (%.1f ps at SS, mean %.1f ps), %.1f um away" $name [$net getName] \
        $latency $target [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]]
}
detailed_placement

# constraints again, with the port budgets on the tree as built
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# Hold gets a margin for the top, where flat timing reads hold inside a block a few ps worse.
report_corners $::env(TILE_DIR)/cts_pre_repair.rpt
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set figures [report_corners $::env(TILE_DIR)/cts_timing.rpt]
set cells [report_cells]
dict set figures cells [dict get $cells cells]
dict set figures cell_area_um2 [dict get $cells cell_area]
dict set figures slvt_pct [dict get $cells slvt_pct]
dict set figures cells_added [expr {[dict get $cells cells] - $cells_before}]
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}
dict set figures clock_buffers $clock_buffers
write_metrics $::env(TILE_DIR)/cts_metrics.txt $figures

write_db $::env(TILE_DIR)/cts.odb
