# pau_top clock distribution: taps, trunk, leaf trees and tap delays, then timing repair

source $::env(PROJECT_ROOT)/flow/common/cts.tcl
source $::env(TOP_FLOW)/ports.tcl

# The common start takes M5's values for clock wires. The top's fitted ones replace them.
set_wire_rc -clock {*}$top_clock_wire

# units and means
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clock buffers
# A buffer of MASTER named NAME on the net INPUT, placed near (X, Y); returns its output net
proc clock_buffer {master name input x y} {
    global block dbu free
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    place_near $buffer $x $y [expr {60 * $dbu}] free
    return $net
}

set flavour [string map {VT ""} [lindex $::env(TOP_VT) 0]]
set buffers [lmap size $::env(TOP_CLOCK_BUFFERS) { format BUFx%s_ASAP7_75t_%s $size $flavour }]
set trunk_master [[ord::get_db] findMaster [lindex $buffers end]]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
set trunk_stage [expr {$::env(TOP_TRUNK_STAGE) * $dbu}]

# floorplan regions
proc region_of {x y} {
    global corner_x corner_mid_x corner_mid_y tile0 leg_mid_y bank_step tiles block
    if {$x < $corner_x} {
        if {$y >= [$tile0 yMin]} {
            return west_leg
        }
        return corner_[expr {$x >= $corner_mid_x}][expr {$y >= $corner_mid_y}]
    }
    if {$y >= $leg_mid_y} {
        return bank_[expr {min(3, int(($x - $corner_x) / $bank_step))}]
    }
    set nearest 1
    set best inf
    foreach number {1 2 3} {
        set box [[$block findInst [lindex $tiles $number]] getBBox]
        set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
        if {$distance < $best} {
            set best $distance
            set nearest $number
        }
    }
    return south_$nearest
}

set die [$block getDieArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pau_tile"} {
        lappend tiles [$inst getName]
    }
}
set tiles [lsort -dictionary $tiles]
set tile0 [[$block findInst [lindex $tiles 0]] getBBox]
set tile1 [[$block findInst [lindex $tiles 1]] getBBox]
set corner_x [$notch xMin]
set corner_mid_x [expr {$corner_x / 2}]
set corner_mid_y [expr {[$tile0 yMin] / 2}]
set leg_mid_y [expr {([$tile1 yMin] + [$tile1 yMax]) / 2}]
set bank_step [expr {([$die xMax] - $corner_x) / 4}]

# clock sinks
# Before the tree every sink hangs on the port's net. Each goes to a group: the port registers
# by their port group, the clock gates in front of port registers with them, each tile and each
# macro alone, and the rest by region, with the clock gates of a region in a group of their own.
proc flops_behind {gate} {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend flops [[$iterm getInst] getName]
        }
    }
    return $flops
}

# clock gates
# The placer left each clock gate as an ICGx1 up to 49 um from the centre of its registers. In
# release-1.0, bank 0's read gate took 132 ps at SS to drive its registers' tree, which clocked
# them 190 ps after the rest of the bank, and after the ECO's reroute the path between the two
# missed hold by 15.4 ps. Each gate becomes the stronger TOP_CLOCK_GATE of its own threshold
# voltage and moves to the centre of its registers.
set free [free_rows]
set gates_moved 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx[0-9A-Za-z]+_ASAP7_75t_(.+)$} $master_name -> flavour]} {
        continue
    }
    set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE)_ASAP7_75t_$flavour]
    if {$gate_master eq "NULL"} {
        error "cts: no clock gate $::env(TOP_CLOCK_GATE)_ASAP7_75t_$flavour"
    }
    if {![$inst swapMaster $gate_master]} {
        error "cts: $master_name of [$inst getName] could not become [$gate_master getName]"
    }
    # A gate without registers keeps its place, on sites wide enough for its new size.
    set behind [flops_behind $inst]
    set xs [lmap flop $behind { lindex [[$block findInst $flop] getLocation] 0 }]
    set ys [lmap flop $behind { lindex [[$block findInst $flop] getLocation] 1 }]
    if {[llength $behind] == 0} {
        lassign [$inst getLocation] xs ys
    }
    place_near $inst [expr {round([mean $xs])}] [expr {round([mean $ys])}] [expr {60 * $dbu}] free
    incr gates_moved
}
puts "cts: $gates_moved clock gates at the centre of their registers, as $::env(TOP_CLOCK_GATE)"

set root_net [[$block findBTerm clk_core] getNet]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        error "cts: clk_core is driven by [[$iterm getInst] getName] before the tree"
    }
}
set port_registers [port_registers]
set groups {}
set group_flops {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master getName] eq "pau_tile"} {
        set group tile_[lsearch -exact $tiles $name]
    } elseif {[$master isBlock]} {
        set group macro_[regsub -all {[^A-Za-z0-9]+} $name _]
    } elseif {[string match ICG* [$master getName]]} {
        set behind [flops_behind $inst]
        set ports {}
        foreach flop $behind {
            if {[dict exists $port_registers $flop]} {
                dict incr ports [port_group [lindex [dict get $port_registers $flop] 1]]
            }
        }
        if {[dict size $ports] == 1 && 2 * [lindex [dict values $ports] 0] > [llength $behind]} {
            set group port_[dict keys $ports]_gated
        } else {
            set group [region_of $x $y]_gated
        }
        dict lappend group_flops $group {*}$behind
    } elseif {[dict exists $port_registers $name]} {
        set group port_[port_group [lindex [dict get $port_registers $name] 1]]
        dict lappend group_flops $group $name
    } else {
        set group [region_of $x $y]
        dict lappend group_flops $group $name
    }
    dict lappend groups $group $iterm
}

# taps
# A tap buffer stands at the centre of its group's sinks. The blocks' taps stand by their pins.
set free [free_rows]
set taps {}
dict for {group iterms} $groups {
    lassign [pins_centre $iterms] x y
    set buffer [odb::dbInst_create $block $trunk_master clock_tap_$group]
    set net [odb::dbNet_create $block clock_tap_${group}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    place_near $buffer [expr {round($x)}] [expr {round($y)}] [expr {60 * $dbu}] free
    dict set taps $group [list $buffer $net [llength $iterms]]
    puts [format "cts: tap %-28s %5d sinks at %6.1f %6.1f" $group [llength $iterms] [um $x] [um $y]]
}

# trunk
# The taps are split in two at the median of their wider spread, again and again, with a
# branch buffer at each half's centre. A leg longer than TOP_TRUNK_STAGE gets repeaters.
proc trunk_buffer {x y input_net} {
    global trunk_master trunk_count trunk_nets
    set net [clock_buffer $trunk_master clock_trunk_$trunk_count $input_net [expr {round($x)}] [expr {round($y)}]]
    incr trunk_count
    lappend trunk_nets $net
    return $net
}

# Repeaters along the path from (X0, Y0) to (X1, Y1), first along x, then along y. The result
# is the net that reaches (X1, Y1).
proc trunk_leg {net x0 y0 x1 y1} {
    global trunk_stage
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / double($trunk_stage)))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set net [trunk_buffer $x $y $net]
    }
    return $net
}

proc tap_location {group} {
    lassign [dict get $::taps $group] buffer
    return [$buffer getLocation]
}

proc build_trunk {net x y groups} {
    if {[llength $groups] == 1} {
        set group [lindex $groups 0]
        lassign [tap_location $group] tap_x tap_y
        set net [trunk_leg $net $x $y $tap_x $tap_y]
        [[lindex [dict get $::taps $group] 0] findITerm A] connect $net
        return
    }
    set points [lmap group $groups { list $group {*}[tap_location $group] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
        set centre_x [mean [lmap point $part { lindex $point 1 }]]
        set centre_y [mean [lmap point $part { lindex $point 2 }]]
        set leg [trunk_leg $net $x $y $centre_x $centre_y]
        set branch [trunk_buffer $centre_x $centre_y $leg]
        build_trunk $branch $centre_x $centre_y [lmap point $part { lindex $point 0 }]
    }
}

set trunk_nets {}
set trunk_count 0
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {max([[$block getCoreArea] yMin], ([$pin_box yMin] + [$pin_box yMax]) / 2)}]

# The tiles need their clock about their own insertion delay before the top's registers, so
# the trunk splits at the root. The tiles' branch leaves first, and the registers' branch starts
# with a delay chain that all its groups share, which keeps that delay out of the paths between
# groups.
set root [trunk_buffer $pin_x $pin_y $root_net]
set tile_groups [lsearch -all -inline [dict keys $taps] tile_*]
set other_groups [lsearch -all -inline -not [dict keys $taps] tile_*]
build_trunk $root $pin_x $pin_y $tile_groups
set register_root [trunk_buffer $pin_x $pin_y $root]
set register_buffer [$block findInst clock_trunk_[expr {$trunk_count - 1}]]
build_trunk $register_root $pin_x $pin_y $other_groups
puts "cts: trunk of $trunk_count buffers"

# Trunk nets are routed at twice the spacing and the layer's own width. At twice the width
# (signoff-2), the wide wires met default-width vias and pins in L-shapes, which M2 to M7
# forbid (rect-only): about 120 such markers on M3 to M6 stayed after 38 passes of the router.
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaf trees
# The tree builder works only on the nets listed: each tap's net with more than one sink, the
# clock gates' outputs and the whole clk_reg tree.
set leaf_nets {}
dict for {group tap} $taps {
    lassign $tap buffer net count
    if {$count > 1} {
        lappend leaf_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend leaf_nets clk_reg
estimate_level_parasitics placement
# Leaves that reach across a tile keep their slew with a buffer every 50 um: without it, eight
# leaf nets of the gated FIFOs and bank stages reached 99 ps at TT against the 60 ps limit.
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
    -buf_list $buffers -root_buf [lindex $buffers end] -distance_between_buffers 50

# long leaves
# The tree builder clusters registers across a tile or a macro, where no buffer can stand, and
# a leaf that spanned tile 2 reached 99 ps of slew at TT against the 60 ps limit. A leaf whose
# registers spread over more than TOP_LEAF_SPAN um gets a second driver, a copy of its buffer on
# the same input, for the registers beyond the widest gap, and a leaf buffer more than half that
# from its registers moves to them. A leaf buffer that stands at one end of its registers, more
# than TOP_LEAF_REACH um from the farthest, moves to their centre: signoff-3's worst clock pin
# (63.6 ps at TT against 60) hung on a buffer at the east end of 11 registers.

# Manhattan distance from (X, Y) to the farthest of SINKS ({iterm x y} each)
proc farthest {sinks x y} {
    set far 0
    foreach sink $sinks {
        lassign $sink iterm sink_x sink_y
        set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    return $far
}

# true when every sink is a register's clock pin (no clock gate)
proc registers_only {sinks} {
    foreach sink $sinks {
        set master [[[lindex $sink 0] getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}

set leaf_span [expr {$::env(TOP_LEAF_SPAN) * $dbu}]
set leaf_reach [expr {$::env(TOP_LEAF_REACH) * $dbu}]
set split_count 0
set moved_count 0
set centred_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $sinks] < 2 || [string match clock_* [$driver getName]] || \
        ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # A buffer that the legalizer put beyond a tile from all its registers moves to them.
    if {$width + $height <= $leaf_span} {
        set x [mean $xs]
        set y [mean $ys]
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_span / 2} {
            place_near $driver $x $y [expr {60 * $dbu}] free
            incr moved_count
        } elseif {[registers_only $sinks]} {
            set reach [farthest $sinks $driver_x $driver_y]
            if {$reach > $leaf_reach && [farthest $sinks $x $y] < 0.75 * $reach} {
                place_near $driver $x $y [expr {20 * $dbu}] free
                incr centred_count
            }
        }
        continue
    }

    # The registers beyond the widest gap, seen from the driver, move to the copy.
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set gap_at 1
    set widest -1
    for {set k 1} {$k < [llength $sorted]} {incr k} {
        set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted $k-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set gap_at $k
        }
    }
    set driver_at [lindex [$driver getLocation] [expr {$axis - 1}]]
    if {abs($driver_at - [lindex $sorted 0 $axis]) < abs($driver_at - [lindex $sorted end $axis])} {
        set far [lrange $sorted $gap_at end]
    } else {
        set far [lrange $sorted 0 $gap_at-1]
    }
    set x [mean [lmap sink $far { lindex $sink 1 }]]
    set y [mean [lmap sink $far { lindex $sink 2 }]]
    set output [clock_buffer [$driver getMaster] clock_leaf_$split_count [[$driver findITerm A] getNet] $x $y]
    incr split_count
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
    }
}
puts "cts: $split_count long leaves split, $moved_count leaf buffers moved to their registers,\
    $centred_count to their registers' centre"

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# tap delays
# Each group's mean arrival at SS is brought to one target by delay buffers: first a chain that
# the registers' branch shares, then trims in front of each tap. A tile's arrival counts its own
# insertion delay. Delay can only be added, so the target is the latest group.
proc arrival {pin_name corner} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

# {group arrival}: a tile's arrival plus its insertion, otherwise the mean over the group's flops
# and macros
proc group_arrivals {corner} {
    global taps group_flops groups block tile_insertion
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {group tap} $taps {
        if {[string match tile_* $group]} {
            set iterm [lindex [dict get $groups $group] 0]
            dict set arrivals $group [expr {[arrival [$iterm getName] $corner] + $tile_insertion}]
        } elseif {[string match macro_* $group]} {
            set iterm [lindex [dict get $groups $group] 0]
            dict set arrivals $group [arrival [$iterm getName] $corner]
        } else {
            set total 0.0
            set count 0
            foreach flop [dict get $group_flops $group] {
                set time [arrival [[[$block findInst $flop] findITerm CLK] getName] $corner]
                if {$time eq ""} {
                    lappend ::unclocked $flop
                    continue
                }
                set total [expr {$total + $time}]
                incr count
            }
            dict set arrivals $group [expr {$total / max(1, $count)}]
        }
    }
    return $arrivals
}

# Delay buffers in a chain in front of the tap of GROUP, or with a negative COUNT, the chain's
# buffers next to the tap taken out again
proc add_delay {group input count x y} {
    global block delay_master delay_count delay_chains
    if {$count < 0} {
        for {set k 0} {$k < -$count && [dict exists $delay_chains $group] && \
            [llength [dict get $delay_chains $group]] > 0} {incr k} {
            set chain [dict get $delay_chains $group]
            set delay [$block findInst [lindex $chain end]]
            set net [[$delay findITerm A] getNet]
            set output [[$delay findITerm Y] getNet]
            $input disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
            $input connect $net
            dict set delay_chains $group [lrange $chain 0 end-1]
        }
        return
    }
    set net [$input getNet]
    for {set k 0} {$k < $count} {incr k} {
        set name clock_delay_$delay_count
        incr delay_count
        set net [clock_buffer $delay_master $name $net $x $y]
        dict lappend delay_chains $group $name
    }
    $input disconnect
    $input connect $net
}

set delay_count 0
set delay_chains {}
set view [open $::env(TOP_DIR)/views/pau_tile_SS.lib]
regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> tile_insertion
close $view
puts [format "cts: tile insertion delay %.1f ps at SS" $tile_insertion]

# shared delay of the registers' branch
estimate_level_parasitics placement
set unclocked {}
set arrivals [group_arrivals SS]
if {[llength $unclocked] > 0} {
    error "cts: [llength $unclocked] flops without a clock arrival, such as [lrange $unclocked 0 4]"
}
set tiles_latest [tcl::mathfunc::max {*}[lmap group $tile_groups { dict get $arrivals $group }]]
set others_latest [tcl::mathfunc::max {*}[lmap group $other_groups { dict get $arrivals $group }]]
set shared [expr {int(($tiles_latest - $others_latest) / $::env(TOP_TAP_DELAY))}]
puts [format "cts: tiles at %.1f ps with their insertion, latest group of the top %.1f ps, %d shared delay buffers" \
    $tiles_latest $others_latest [expr {max(0, $shared)}]]
if {$shared > 0} {
    lassign [$register_buffer getLocation] x y
    add_delay shared [$register_buffer findITerm A] $shared $x $y
}

# tap trims
# The target is fixed from the first measurement after the shared delay, so the trims converge.
estimate_level_parasitics placement
set arrivals [group_arrivals SS]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 1} {$round <= 3} {incr round} {
    set added 0
    dict for {group time} $arrivals {
        set deficit [expr {$target - $time}]
        set count [expr {round($deficit / $::env(TOP_TAP_DELAY))}]
        puts [format "cts: round %d %-28s %6.1f ps, %5.1f ps short, %d delay buffers" $round $group $time \
            $deficit $count]
        if {$count != 0} {
            lassign [dict get $taps $group] buffer
            lassign [$buffer getLocation] x y
            add_delay $group [$buffer findITerm A] $count $x $y
            incr added [expr {abs($count)}]
        }
    }
    puts [format "cts: round %d target %.1f ps at SS, %d delay buffers added or taken out" $round $target $added]
    if {$added == 0} {
        break
    }
    estimate_level_parasitics placement
    set arrivals [group_arrivals SS]
}

# tap sizes
# A delay buffer is a step of about 25 ps, so a group can stay up to half a step either side of
# the target: at the first run of the trims above, port_s2 stayed 10.6 ps short and port_s0
# 11.9 ps over, and the port registers spread over 40.7 ps at SS, where about 35 ps leaves room
# for routing. Each tap buffer then takes the size from TOP_TAP_SIZES that brings its group
# nearest the target. All taps are measured at each size at once, since a tap drives its own
# group alone; a size changes the load on the trunk only by its input pin.
set tap_sizes $::env(TOP_TAP_SIZES)
set measured {}
foreach size $tap_sizes {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "cts: no buffer BUFx${size}_ASAP7_75t_$flavour for the taps"
    }
    dict for {group tap} $taps {
        [lindex $tap 0] swapMaster $master
    }
    estimate_level_parasitics placement
    dict set measured $size [group_arrivals SS]
}
dict for {group tap} $taps {
    set best ""
    set best_error inf
    foreach size $tap_sizes {
        set error [expr {abs([dict get $measured $size $group] - $target)}]
        if {$error < $best_error} {
            set best $size
            set best_error $error
        }
    }
    set buffer [lindex $tap 0]
    $buffer swapMaster [[ord::get_db] findMaster BUFx${best}_ASAP7_75t_$flavour]
    # The legalizer may shift it, as its width changed.
    $buffer setPlacementStatus PLACED
    puts [format "cts: tap %-28s BUFx%-3s %6.1f ps from the target" $group $best \
        [expr {[dict get $measured $best $group] - $target}]]
}
detailed_placement

# arrivals by group at both corners
estimate_level_parasitics placement
set report [open $::env(TOP_DIR)/cts_groups.rpt w]
set fast [group_arrivals FF]
set slow [group_arrivals SS]
puts $report [format "%-28s %6s %9s %9s" group sinks SS_ps FF_ps]
dict for {group tap} $taps {
    puts $report [format "%-28s %6d %9.1f %9.1f" $group [lindex $tap 2] [dict get $slow $group] \
        [dict get $fast $group]]
}
close $report

# clock network kept from repair
# The port inputs' delays count from the clock pin of the register nearest the mean arrival, so
# timing repair reads the trunk as part of those paths. Once it gave the trunk's buffers their
# SLVT version: every register came 46 ps earlier, the tiles' pins stayed, and setup went from
# -0.7 to -52.9 ps at SS with 490 hold buffers. Every buffer that drives a clock net is marked
# do-not-touch in the database, for this stage and each later one. The clock gates are not: their
# enable is a data pin that repair must be free to buffer. global_connect skips a do-not-touch
# cell (ODB-0383), so the clock buffers take their supplies first: 0359e06 left the supply pins
# of all 1,798 unconnected in the database.
global_connect
set kept 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            incr kept
            break
        }
    }
}
puts "cts: $kept clock buffers kept from timing repair"

# constraints again, with the port budgets on the tree as built
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_level_parasitics placement

# timing repair
repair_clocked_design

write_db $::env(TOP_DIR)/cts.odb

# reports
estimate_level_parasitics placement
if {[catch {report_corners $::env(TOP_DIR)/cts_timing.rpt} figures options]} {
    puts [dict get $options -errorinfo]
    error $figures
}
set figures [clock_stage_figures $figures {^(clkbuf|clock_)}]
write_metrics $::env(TOP_DIR)/cts_metrics.txt $figures
