# pau_tile clock tree: tree for clk_core, timing repair at SS and FF, detailed placement

source $::env(PROJECT_ROOT)/flow/common/cts.tcl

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

# A net is ungated if the clock port drives it, directly or through buffers.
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

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk_core SS]

# ungated tree nets with their SS arrival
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

# Each macro takes the tap with the least cost, the arrival error plus 0.2 ps for each um of wire.
set macro_buffer [lindex $buffers end]
set buffer_delay 70.0
set wire_weight 0.2
set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm original
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins {
    lassign [pins_centre $iterms] x y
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
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    puts [format "cts: %s clocked from %s (%.1f ps at SS, mean %.1f ps), %.1f um away" $name [$net getName] \
        $latency $target $distance]
}
detailed_placement

# constraints again, with the port budgets on the tree as built
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# Hold gets a margin for the top, where flat timing reads hold inside a block a few ps worse.
repair_clocked_design

# reports
estimate_parasitics -placement
set figures [report_corners $::env(TILE_DIR)/cts_timing.rpt]
set figures [clock_stage_figures $figures {^clkbuf}]
write_metrics $::env(TILE_DIR)/cts_metrics.txt $figures

write_db $::env(TILE_DIR)/cts.odb
