# pau_top clock tree: trees for clk_core and clk_reg, timing repair at SS and FF, detailed placement

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TOP_DIR)/place.odb
source $::env(TOP_FLOW)/corners.tcl
read_flow_sdc
source $::env(TOP_FLOW)/rc.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [dict get [report_cells] cells]

# Net at the head of a clock's buffer chain: the port's net, or a clock gate's output
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root $net
    if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[string match BUF* [[$driver getMaster] getName]]} {
                    set root [clock_root [[$driver findITerm A] getNet]]
                }
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

# macro and tile clock pins off the tree
# The tree builder would put the SRAMs, the tiles and the clock gates on one macro tree, and then
# delay the register tree to match the tiles' insertion: the registers came out between 330 and
# 870 ps at SS. Every block's clock pin is taken off now and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk clk_core} && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [[clock_root [$iterm getNet]] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] block clock pins taken off the tree"

# clock trees
# clk_core and clk_reg each get a tree of their own. The tree builder's insertion delay balances
# the 92 clock gates' subtrees against the free branches. With the blocks off the tree that kept
# 90% of the registers within 57 ps at SS (520 to 577 ps), where -no_insertion_delay spread them
# from 478 to 690 ps.
set flavour [string map {VT ""} [lindex $::env(TOP_VT) 0]]
set buffers [lmap size $::env(TOP_CLOCK_BUFFERS) { format BUFx%s_ASAP7_75t_%s $size $flavour }]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -buf_list $buffers -root_buf [lindex $buffers end]

# block clock pins onto the register tree
# Each SRAM and each tile gets a buffer of its own on a tree net of its clock. The net is the one
# whose arrival plus the buffer and its wire (0.3 ps/um), plus a tile's own insertion delay, comes
# closest to the registers' mean arrival at SS. With the wire counted only as a cost, tile 0 took
# a net 297 um away and came out 80 ps late. The tile's insertion is the
# latest clock path of its SS view, which is within a few ps of its registers' mean. The buffer
# stands a third of the way from the block's pin to that net's driver, away from the row ends
# at the macro's halo.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
array unset clock_roots
worst_slack -max

set view [open $::env(TOP_DIR)/views/pau_tile_SS.lib]
regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> tile_insertion
close $view
puts [format "cts: tile insertion delay %.1f ps at SS" $tile_insertion]

set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf|wire)} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$output getName]] vertices] 0] rise]
    if {[dict size $arrival] > 0} {
        lappend taps [list {*}[$inst getLocation] $net [[clock_root $net] getName] $arrival]
    }
}

set macro_buffer [lindex $buffers end]
set buffer_delay 70.0
set wire_delay 0.3
set wire_weight 0.05
set macro_pins {}
set means {}
set tile_hangs {}
foreach entry $macro_clocks {
    lassign $entry iterm root
    dict lappend macro_pins [[$iterm getInst] getName]|$root $iterm
}
dict for {key iterms} $macro_pins {
    lassign [split $key |] name root
    set clock ""
    foreach tap $taps {
        if {[lindex $tap 3] eq $root && [dict size [lindex $tap 4]] > 0} {
            set clock [lindex [dict keys [lindex $tap 4]] 0]
            break
        }
    }
    if {$clock eq ""} {
        error "cts: no clock tree below $root for $name"
    }
    if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock SS]
    }
    set target [dict get $means $clock]
    if {[[[$block findInst $name] getMaster] getName] eq "pau_tile"} {
        set target [expr {$target - $tile_insertion}]
    }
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
        lassign $tap tap_x tap_y net tap_root arrival
        if {$tap_root ne $root || ![dict exists $arrival $clock SS]} {
            continue
        }
        set latency [sta::time_sta_ui [dict get $arrival $clock SS]]
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set arrival_at_pin [expr {$latency + $buffer_delay + $wire_delay * $distance}]
        set cost [expr {abs($arrival_at_pin - $target) + $wire_weight * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $tap_x $tap_y $net $latency $distance]
        }
    }
    if {$best eq ""} {
        error "cts: no tree net of $root for $name"
    }
    lassign $best tap_x tap_y net latency distance
    if {[[[$block findInst $name] getMaster] getName] eq "pau_tile"} {
        dict set tile_hangs $name [list $root $clock $x $y [expr {$latency + $buffer_delay + $wire_delay * $distance}]]
    }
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
    puts [format "cts: %s clocked from %s (%.1f ps at SS, target %.1f ps), %.1f um away" $name [$net getName] \
        $latency $target $distance]
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# tile clock pins again
# The delay model above put the tiles' pins 30 to 50 ps before their target on the first
# routed top, which left the tiles' inputs short of setup and their outputs short of hold in
# flat timing. Each tile's error against the model now shifts its own target, and the tile's
# buffer moves to the tap that meets it.
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core SS]
dict for {name hang} $tile_hangs {
    lassign $hang root clock x y predicted
    set pin [[$block findInst $name] findITerm clk_core]
    set actual [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
        [lindex [[sta::find_pin [$pin getName]] vertices] 0] rise] $clock SS]]
    set target [expr {$mean - $tile_insertion}]
    set bias [expr {$actual - $predicted}]
    set best {}
    set best_cost inf
    foreach tap $taps {
        lassign $tap tap_x tap_y net tap_root arrival
        if {$tap_root ne $root || ![dict exists $arrival $clock SS]} {
            continue
        }
        set latency [sta::time_sta_ui [dict get $arrival $clock SS]]
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set arrival_at_pin [expr {$latency + $buffer_delay + $wire_delay * $distance + $bias}]
        set cost [expr {abs($arrival_at_pin - $target) + $wire_weight * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $tap_x $tap_y $net $latency $distance]
        }
    }
    lassign $best tap_x tap_y net latency distance
    set buffer [$block findInst ${name}_clock_buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round($x + ($tap_x - $x) / 3.0)}] [expr {round($y + ($tap_y - $y) / 3.0)}]
    puts [format "cts: %s at %.1f ps against a target of %.1f ps, now clocked from %s (%.1f ps), %.1f um away" \
        $name $actual $target [$net getName] $latency $distance]
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# constraints again, with the port budgets on the tree as built
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
report_corners $::env(TOP_DIR)/cts_pre_repair.rpt
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TOP_REPAIR_TNS) -verbose
repair_hold
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set figures [report_corners $::env(TOP_DIR)/cts_timing.rpt]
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
write_metrics $::env(TOP_DIR)/cts_metrics.txt $figures

write_db $::env(TOP_DIR)/cts.odb
