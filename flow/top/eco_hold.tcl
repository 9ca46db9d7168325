# pau_top hold ECO after the setup ECO: delay cells on the few endpoints that the ECO's reroute
# left short, with only their nets and their neighbours' routed again

# The ECO stage routes every net again, and its extracted hold then differs from what it
# repaired against: in signoff-4 one scan input of bank 0 fell by 31.9 ps, as the reroute
# shortened the wire behind a hold cell of the routing stage (10.6 to 2.4 fF, 91.0 to 63.7 ps at
# FF), and sign-off found it 12.2 ps short at FF. The ECO's delay cell, about 120 ps at SS, did
# not fit four port inputs with 94 ps of setup. Here each endpoint within TOP_ECO_HOLD_MARGIN of
# hold takes the lightest cell, or chain of up to three, that brings it to the margin while its
# setup at SS stays above TOP_SETUP_MARGIN. Each cell is tried in place on the extracted
# parasitics (its own short nets unextracted), and taken out again if it does not serve. Only
# the nets that the cells cut, and those of the cells around them, are routed again.

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TOP_DIR)/eco_vt.odb
source $::env(TOP_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/rc.tcl
read_spef -corner SS $::env(TOP_DIR)/eco_after.spef
read_spef -corner FF $::env(TOP_DIR)/eco_after.spef
set before [report_corners $::env(TOP_DIR)/eco_hold_before.rpt]
set block [ord::get_db_block]
set margin $::env(TOP_ECO_HOLD_MARGIN)
set setup_margin $::env(TOP_SETUP_MARGIN)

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
    error "eco_hold: no delay cell found"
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
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_late_$count \
        -net_name eco_late_net_$count
    incr count
    # The command may add a number to the names: the cell is the new driver of the pin's net.
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco_hold: no cell in front of [get_full_name $pin]"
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

# The paths are read before any edit, which frees them.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
    lappend ends [get_full_name [$path pin]]
}
puts "eco_hold: [llength $ends] endpoints within $margin ps of hold"

global_route -start_incremental
set count 0
set cut_nets {}
set added {}
foreach name $ends {
    set pin [get_pins $name]
    set cells 0
    while {[pin_slack $pin slack_min] < $margin && $cells < 3} {
        set kept ""
        set net [[sta::sta_to_db_pin $pin] getNet]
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
        dict set cut_nets [$net getName] 1
        lappend added [$kept getName]
        incr cells
    }
    puts [format "eco_hold: %s: %d cells, hold %.1f ps, setup %.1f ps" $name $cells \
        [pin_slack $pin slack_min] [pin_slack $pin slack_max]]
}
puts "eco_hold: [llength $added] delay cells"

# Only the new cells may move, as in the ECO stage.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# incremental routing: the cut nets lose their wires, the new nets have none
# The signal nets of every cell within TOP_ECO_HOLD_CLEARANCE um of a new cell lose theirs too:
# with the cut nets alone the router kept the old wires over the new cells, and 399 violations
# stayed through two passes.
set clearance [expr {int($::env(TOP_ECO_HOLD_CLEARANCE) * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name $added {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set cut_nets [$net getName] 1
            }
        }
        break
    }
}
puts "eco_hold: [dict size $cut_nets] nets routed again"
foreach name [dict keys $cut_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[llength $added] > 0} {
    detailed_route -output_drc $::env(TOP_DIR)/eco_hold_drc.rpt -verbose 1
}
set markers 0
if {[llength $added] > 0 && [file exists $::env(TOP_DIR)/eco_hold_drc.rpt]} {
    set report [open $::env(TOP_DIR)/eco_hold_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco_hold: $markers router violations"

write_db $::env(TOP_DIR)/eco_hold.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/eco_hold.spef
read_spef -corner SS $::env(TOP_DIR)/eco_hold.spef
read_spef -corner FF $::env(TOP_DIR)/eco_hold.spef
set figures [report_corners $::env(TOP_DIR)/eco_hold_after.rpt]
dict set figures delay_cells [llength $added]
dict set figures router_violations $markers
dict for {name value} $before {
    dict set figures before_$name $value
}
write_metrics $::env(TOP_DIR)/eco_hold_metrics.txt $figures
