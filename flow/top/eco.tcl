# pau_top ECO on the routed database, on extracted parasitics: slew and capacitance repair, the
# clock-tree stage's delay cells taken off paths short of setup where hold allows, and hold cells,
# with only the nets that these change routed again (flow/top/eco.sh runs it)

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl
source $::env(TOP_FLOW)/access.tcl

read_db $::env(TOP_DIR)/$::env(TOP_ECO_SOURCE).odb
source $::env(TOP_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]
set margin $::env(TOP_ECO_HOLD_MARGIN)
set setup_margin $::env(TOP_SETUP_MARGIN)

# extracted parasitics of the routed database, from a run of their own
read_spef -corner SS $::env(TOP_DIR)/eco_before.spef
read_spef -corner FF $::env(TOP_DIR)/eco_before.spef
set before [report_corners $::env(TOP_DIR)/eco_before.rpt]

# connections of every net, to find each net that the edits below change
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
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set connections [$net getName] [net_connections $net]
    }
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# delay cells, lightest first
set candidates {}
foreach name {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
        HB4xp67_ASAP7_75t_R} {
    set cell [lindex [get_lib_cells */$name] 0]
    if {$cell ne ""} {
        lappend candidates $cell
    }
}
if {[llength $candidates] == 0} {
    error "eco: no delay cell found"
}

# hold and setup slack at a pin, in ps; an input without a check reads 1e6
proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
        return 1e6
    }
    return [expr {min($slack, 1e6)}]
}

# A cell of CELL in front of PIN; returns the new instance
proc insert_cell {cell pin} {
    global count
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count \
        -net_name eco_hold_net_$count
    incr count
    # The command may add a number to the names: the cell is the new driver of the pin's net.
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: no cell in front of [get_full_name $pin]"
}

# The cell INST taken out again, its load back on its input net
proc remove_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# slew and capacitance on extracted parasitics
# The routing stage repairs them on its estimate with a 20% margin, and some long nets still come
# out slower once routed: in the first release-1.2 run's routed top, four pins at SS, the worst
# place11155/A at 415.5 ps against 320 ps, on a net between two placement buffers from
# g_tile[0].u_acc_pipe.d[27] that read under 256 ps on the estimate. Repair here keeps
# TOP_ECO_SLEW_MARGIN (%) of each limit free, as the new buffers' nets are routed afresh (13
# buffers on 13 nets there). Its buffers count as new cells below.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)

# surplus delay cells on paths that miss setup
# The clock-tree stage repairs hold on its placement estimate, and some of its delay cells outlast
# their need. In the first release-1.2 run, after routing, two HB4xp67 cells of about 120 ps at SS
# sat on each pair1_ready path that missed setup at SS by up to 18.9 ps, with 75 and 107 ps of
# hold left at FF on extracted parasitics. A delay cell on the worst path to an endpoint below
# TOP_SETUP_MARGIN at SS is taken out, and put back where a hold path through its loads then
# comes within TOP_ECO_HOLD_MARGIN at either corner. Its merged net reads no wire until it is
# routed, which shortens hold paths and so errs towards keeping the cell.
# A functional change on a finished layout keeps every start cell (TOP_ECO_TAKE_OUT 0).
set count 0
set surplus {}
set paths {}
if {$::env(TOP_ECO_TAKE_OUT)} {
    set paths [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin \
        -group_path_count 5000 -endpoint_path_count 1]
}
foreach path $paths {
    foreach pin [[$path path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]
                && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
            dict set surplus [[$iterm getInst] getName] 1
        }
    }
}
puts "eco: [dict size $surplus] delay cells on paths within $setup_margin ps of setup"
set taken 0
foreach name [dict keys $surplus] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            # the database escapes the brackets of a name, which the timer's names do not
            lappend loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
    }
    set pins [get_pins -quiet $loads]
    if {[llength $loads] == 0 || [llength $pins] != [llength $loads]} {
        puts "eco: $name ($master) kept, as its loads were not all found"
        continue
    }
    remove_cell $inst
    if {[llength [find_timing_paths -path_delay min -through $pins -slack_max $margin]] > 0} {
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pins \
            -buffer_name eco_kept_$count -net_name eco_kept_net_$count
        incr count
        puts "eco: $name ($master) kept for hold"
    } else {
        incr taken
        puts "eco: $name ($master) taken out"
    }
}
puts "eco: $taken delay cells taken out"

# hold repair
repair_hold

# delay cells where repair stopped
# Repair leaves a few endpoints (RSZ-0064). Each endpoint still within TOP_ECO_HOLD_MARGIN of hold
# takes the lightest cell, or chain of up to three, that brings it to the margin while its setup
# at SS stays above TOP_SETUP_MARGIN. Each cell is tried in place on the extracted parasitics
# (its own short nets estimated) and taken out again if it does not serve. The paths are read
# before any edit, which frees them.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
        -endpoint_path_count 1] {
    lappend ends [get_full_name [$path pin]]
}
puts "eco: [llength $ends] endpoints within $margin ps of hold"

set added {}
foreach name $ends {
    set pin [get_pins $name]
    set cells 0
    while {[pin_slack $pin slack_min] < $margin && $cells < 3} {
        set kept ""
        foreach cell $candidates {
            set inst [insert_cell $cell $pin]
            set hold [pin_slack $pin slack_min]
            set setup [pin_slack $pin slack_max]
            if {$setup < $setup_margin} {
                remove_cell $inst
                break
            }
            if {$kept ne ""} {
                remove_cell $kept
            }
            set kept $inst
            if {$hold >= $margin} {
                break
            }
        }
        if {$kept eq ""} {
            break
        }
        lappend added [$kept getName]
        incr cells
    }
    puts [format "eco: %s: %d cells, hold %.1f ps, setup %.1f ps" $name $cells \
        [pin_slack $pin slack_min] [pin_slack $pin slack_max]]
}
puts "eco: [llength $added] delay cells after repair"

# changed cells
# New cells and those that repair resized are the only ones that may move: legalizing freely
# moved neighbours off their routed pins.
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [llength $changed] cells new or resized"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# incremental routing
# Every net whose connections changed loses its wire, and so does every net of a new or resized
# cell, whose pins moved. The cells within TOP_ECO_HOLD_CLEARANCE um of a changed one give up
# their nets too, where that is above 0. In top-flow-1 the 513 changed nets alone routed clean in
# five passes.
set clearance [expr {int($::env(TOP_ECO_HOLD_CLEARANCE) * [$block getDbUnitsPerMicron])}]
set cut_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && (![dict exists $connections $name]
            || [dict get $connections $name] ne [net_connections $net])} {
        dict set cut_nets $name 1
    }
}
puts "eco: [dict size $cut_nets] nets with changed connections"

set neighbours $changed
if {$clearance > 0} {
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    set neighbours {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend neighbours $inst
                break
            }
        }
    }
}
foreach inst $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set cut_nets [$net getName] 1
        }
    }
}

# kept wires on a router box edge inside a pin
set edge_nets [edge_pin_nets $block $cut_nets {0}]
dict for {name place} $edge_nets {
    puts "eco: $name routed again, for its vertex on a router box edge at $place"
    dict set cut_nets $name 1
}
puts "eco: [dict size $edge_nets] nets with a vertex on a router box edge inside a pin"

# pins that an earlier run found without an access point
foreach name [access_pin_nets $block] {
    dict set cut_nets $name 1
}
puts "eco: [dict size $cut_nets] nets routed again"
foreach name [dict keys $cut_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set markers 0
if {[llength $changed] > 0} {
    detailed_route -output_drc $::env(TOP_DIR)/eco_drc.rpt -verbose 1
    if {[file exists $::env(TOP_DIR)/eco_drc.rpt]} {
        set report [open $::env(TOP_DIR)/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
}
puts "eco: $markers router violations"

# The database is written before extraction, which drops the router's patches: written after
# it, the first routed top's GDS lacked 12 M2 shapes and broke V1 enclosure some 38,000 times.
write_db $::env(TOP_DIR)/eco.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/eco_after.spef
read_spef -corner SS $::env(TOP_DIR)/eco_after.spef
read_spef -corner FF $::env(TOP_DIR)/eco_after.spef
set figures [report_corners $::env(TOP_DIR)/eco_after.rpt]
dict set figures delay_cells_after_repair [llength $added]
dict set figures delay_cells_taken_out $taken
set new_cells 0
foreach inst $changed {
    if {![dict exists $masters [$inst getName]]} {
        incr new_cells
    }
}
dict set figures new_cells $new_cells
dict set figures changed_cells [llength $changed]
dict set figures rerouted_nets [dict size $cut_nets]
dict set figures router_violations $markers
dict for {name value} $before {
    dict set figures before_$name $value
}
write_metrics $::env(TOP_DIR)/eco_metrics.txt $figures
