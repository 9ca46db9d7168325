# pau_top functional change on the routed start: the patch's gates and registers added in free
# sites near their loads, the changed registers' data pins moved to them, dead gates swept, the
# new registers on the nearest clock leaves and in the scan chains, and only the changed nets
# routed again

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl
source $::env(TOP_FLOW)/access.tcl

read_db $::env(TOP_CHANGE_START)
source $::env(TOP_FLOW)/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set change_cells {}
set change_inputs {}
set change_clock_peers {}
set change_renames {}
source $::env(TOP_CHANGE_PATCH)

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# the database escapes the brackets that the netlist's names carry
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "change: no instance $name in the start"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL"} {
        error "change: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc net_connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# registers whose generic cell type changed take the new netlist's names
foreach rename $change_renames {
    lassign $rename old_name new_name
    if {![[find_inst $old_name] rename [string map {[ \\[ ] \\]} $new_name]]} {
        error "change: $old_name cannot be renamed to $new_name"
    }
}
puts "change: [llength $change_renames] registers renamed"

# start state
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set connections [$net getName] [net_connections $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
puts "change: [dict size $start_cells] start cells"
remove_fillers
global_route -start_incremental

# nets of the patch
set new_nets {}
proc patch_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

# A port's net goes through its input buffer, where it has one.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "change: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc reference_net {reference} {
    switch [lindex $reference 0] {
        new {
            return [patch_net [lindex $reference 1]]
        }
        leaf {
            set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
            if {$net eq "NULL"} {
                error "change: [lindex $reference 1]/[lindex $reference 2] drives no net in the start"
            }
            return $net
        }
        port {
            return [port_net [lindex $reference 1]]
        }
        default {
            error "change: no net for $reference"
        }
    }
}

# cells of the patch
# Gates take a prefix, as the start has gates of the same generated names. Registers keep their
# names, with the brackets escaped as the database holds the start's, or the parasitics of their
# pins are not found by name, and become scan flops, as in the start's scan stage.
set added {}
set new_registers {}
set register_clocks {}
foreach entry $change_cells {
    lassign $entry kind name master pins
    if {$kind eq "register"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            error "change: register $name of $master has no scan twin"
        }
        set master SDFHx${drive}_ASAP7_75t_$flavour
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name change_$name
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "change: $inst_name is in the start already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "change: no master $master"
    }
    lappend added $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
    foreach pin $pins {
        set reference [lrange $pin 1 end]
        if {[lindex $reference 0] eq "clock"} {
            dict set register_clocks [$inst getName] [lindex $reference 1]
            continue
        }
        [find_iterm $inst [lindex $pin 0]] connect [reference_net $reference]
    }
}

# taps on start nets
# Each start net that the patch reads gets a buffer beside its driver for the new loads, so the
# start net keeps its load and length, and the wire to the patch is a new net that repair can
# buffer.
set taps 0
set tapped {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $connections [$net getName]]} {
            dict lappend tapped [$net getName] $iterm
        }
    }
}
dict for {name loads} $tapped {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] change_tap_$taps]
    set output [odb::dbNet_create $block change_tap_net_$taps]
    $output setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    if {$driver ne ""} {
        $buffer setLocation {*}[$driver getLocation]
    } else {
        $buffer setLocation {*}[lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] end-1 end]
    }
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr taps
}
puts "change: $taps start nets tapped"

# changed registers' inputs
set old_nets {}
foreach entry $change_inputs {
    lassign $entry name pin
    set iterm [find_iterm [find_inst $name] $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net [lrange $entry 2 end]]
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}
puts "change: [llength $added] cells added, [llength $change_inputs] register inputs moved"

# dead gates
# A net left without loads loses its driver where that is a plain gate, and so on backwards.
set removed {}
while {[llength $old_nets] > 0} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"
            || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]] || [$driver isDoNotTouch]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
            lappend old_nets $input
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "change: [llength $removed] dead cells removed"
set file [open $::env(TOP_DIR)/change_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# placement
# Each new cell starts at the mean of the cells it connects to, new ones included, which settles
# in a few rounds; legalizing then moves only the new cells. Nets of more than 16 pins, such as a
# reset copy, say little of where a cell belongs and are left out.
set neighbours {}
set added_names {}
set new_names {}
foreach inst $added {
    dict set added_names [$inst getName] 1
    lappend new_names [string map {\\ {}} [$inst getName]]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours [$inst getName] $others
}
set positions {}
set sum_x 0.0
set sum_y 0.0
set fixed 0
foreach inst $added {
    foreach other [dict get $neighbours [$inst getName]] {
        if {[$other getPlacementStatus] ne "NONE"} {
            lassign [$other getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr fixed
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        dict set positions [$inst getName] [list [expr {$sum_x / max(1, $fixed)}] [expr {$sum_y / max(1, $fixed)}]]
    } else {
        dict set positions [$inst getName] [$inst getLocation]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        if {[string match change_tap_* [$inst getName]]} {
            continue
        }
        set x 0.0
        set y 0.0
        set count 0
        foreach other [dict get $neighbours [$inst getName]] {
            set other_name [$other getName]
            if {[dict exists $positions $other_name]} {
                lassign [dict get $positions $other_name] other_x other_y
            } else {
                lassign [$other getLocation] other_x other_y
            }
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        if {$count > 0} {
            dict set positions [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst $added {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "change: legalizing moved a new cell by %.1f um at most" [um $moved]]

# clock and scan
# Each new register takes the clock leaf and scan enable of the nearest start register on the same
# ungated clock, and goes into the scan chain just ahead of it. A start register serves one new
# register, and a leaf takes TOP_CHANGE_LEAF_SINKS new ones at most: in the first run, 35 count
# registers on one leaf and one scan enable net broke the clock slew and slew limits.
set clock_peers {}
dict for {clock names} $change_clock_peers {
    set peers {}
    foreach name $names {
        set inst [find_inst $name]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend peers [list $inst {*}[$inst getLocation]]
        }
    }
    if {[llength $peers] == 0} {
        error "change: no start register on $clock"
    }
    dict set clock_peers $clock $peers
}
set leaf_limit $::env(TOP_CHANGE_LEAF_SINKS)
set used_peers {}
set leaf_sinks {}
set stitched {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach peer [dict get $clock_peers [dict get $register_clocks [$inst getName]]] {
        lassign $peer other peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$distance >= $best_distance || [dict exists $used_peers [$other getName]]} {
            continue
        }
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {[dict exists $leaf_sinks $leaf] && [dict get $leaf_sinks $leaf] >= $leaf_limit} {
            continue
        }
        set best $other
        set best_distance $distance
    }
    if {$best eq ""} {
        error "change: no start register left to serve [$inst getName]"
    }
    dict set used_peers [$best getName] 1
    dict incr leaf_sinks [[[$best findITerm CLK] getNet] getName]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set chain [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $chain
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend stitched [format "%s: clock %s, scan ahead of %s, %.1f um" [$inst getName] \
        [[[$best findITerm CLK] getNet] getName] [$best getName] [um $best_distance]]
}
puts "change: [dict size $leaf_sinks] clock leaves take the new registers"
puts "change: [llength $stitched] registers on clock leaves and scan chains"
foreach line $stitched {
    puts "change:   $line"
}
global_connect

# repair of the patch on placement estimates
# Start cells and nets are held, so that slew repair and setup repair only size the new cells and
# buffer the new nets, such as the counts' long handover nets behind their taps. Extracted repair
# follows in the ECO stage after routing.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/rc.tcl
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [dict exists $connections [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_level_parasitics placement
report_checks -path_delay max -corner SS -through [get_cells $new_names] -group_path_count 5 -format end \
    > $::env(TOP_DIR)/change_place.rpt
repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -verbose
report_checks -path_delay max -corner SS -through [get_cells $new_names] -group_path_count 5 -format end \
    >> $::env(TOP_DIR)/change_place.rpt
report_checks -path_delay min -corner FF -through [get_cells $new_names] -group_path_count 5 -format end \
    >> $::env(TOP_DIR)/change_place.rpt
foreach inst $touched {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# the repair's cells placed beside the patch
set held {}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "change: [llength $added] cells added after repair"

# incremental routing
set cut_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && (![dict exists $connections $name]
            || [dict get $connections $name] ne [net_connections $net])} {
        dict set cut_nets $name 1
    }
}
# Kept wires with a vertex on a box edge inside a pin go too. The first run of this stage stopped
# in the third pass, whose boxes are shifted by five gcells, at u_bcast.second_addr[5]$_DFF_P_/SI,
# so the edges of the first three passes' boxes are checked.
set edge_nets [edge_pin_nets $block $cut_nets {0 2 5}]
dict for {name place} $edge_nets {
    puts "change: $name routed again, for its vertex on a router box edge at $place"
    dict set cut_nets $name 1
}
puts "change: [dict size $edge_nets] nets with a vertex on a router box edge inside a pin"
foreach name [access_pin_nets $block] {
    dict set cut_nets $name 1
}
foreach name [dict keys $cut_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "change: [dict size $cut_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(TOP_DIR)/change_drc.rpt -verbose 1
set markers 0
if {[file exists $::env(TOP_DIR)/change_drc.rpt]} {
    set report [open $::env(TOP_DIR)/change_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "change: $markers router violations"
write_db $::env(TOP_DIR)/change.odb

# figures
set moved_cells 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master x y
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y} {
            incr moved_cells
        }
    }
}
write_metrics $::env(TOP_DIR)/change_metrics.txt [dict create cells_added [llength $added] \
    registers_added [llength $new_registers] register_inputs_moved [llength $change_inputs] \
    cells_removed [llength $removed] cells_resized $resized start_cells_moved $moved_cells \
    nets_rerouted [dict size $cut_nets] router_violations $markers]
