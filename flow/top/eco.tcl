# pau_top timing ECO on the routed database: the hold misses that repair left, and a reroute

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TOP_DIR)/route.odb
source $::env(TOP_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]

# extracted parasitics, read for each corner
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TOP_DIR)/$name.spef
    read_spef -corner SS $::env(TOP_DIR)/$name.spef
    read_spef -corner FF $::env(TOP_DIR)/$name.spef
}
extract_corners eco_before
set before [report_corners $::env(TOP_DIR)/eco_before.rpt]

# electrical repair on extracted parasitics
# Global-route parasitics left slew misses of up to 130 ps on long nets, such as the reset to
# the far tiles and the force ports' intake. repair_design buffers and resizes; a resized cell
# may move below, like the new ones. The margins cover the reroute that follows, after which
# the first routed top still had 20 pins up to 46 ps over the limit.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# Hold repair stops (RSZ-0064) on a few register inputs whose clock comes from a leaf that the
# tree builder placed far from its branch, or whose port budget leaves a narrow window. Each gets
# delay cells in front of its D pin, one for every 35 ps of the miss plus the margin at FF, as
# many as its setup slack at SS allows. A cell gives 35 to 50 ps at FF but about 120 ps at SS:
# sized at 30 ps a cell against 60 at SS, the second routed top paid 156 ps of setup for them.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
set hold_per_cell 35.0
set setup_per_cell 120.0
set inserted 0
# Every endpoint within the margin gets them, not only those that miss: release-1.0 took only
# the 23 misses, and after the reroute bank 0 missed by 15.4 ps on an endpoint that had passed.
# The paths are read before any other query or edit, either of which frees them.
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(TOP_HOLD_MARGIN) -group_path_count 5000 \
        -endpoint_path_count 1] {
    lappend misses [list [$path pin] [sta::time_sta_ui [$path slack]]]
}
foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    # The property is in the user's unit, ps, already. Read through time_sta_ui, as it was up to
    # signoff-3, 100 ps became 1e14 and no setup slack ever limited the cells: in signoff-3 a
    # 118 ps cell left g_port[3].u_pair.pair_data[34] 20.3 ps short of setup at SS in flat
    # timing. An input without a setup check reads an infinite slack.
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
        set setup 1e6
    }
    set miss [expr {$::env(TOP_HOLD_MARGIN) - $slack}]
    set cells [expr {int(ceil($miss / $hold_per_cell))}]
    set room [expr {min($setup, 1e6) - $::env(TOP_SETUP_MARGIN)}]
    set affordable [expr {max(int(floor($room / $setup_per_cell)), 0)}]
    if {$affordable < $cells} {
        puts [format "eco: %s is %.1f ps short of the hold margin with %.1f ps of setup: %d of %d delay cells" \
            $name $miss $setup $affordable $cells]
        set cells $affordable
    }
    for {set count 0} {$count < $cells} {incr count} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$inserted \
            -net_name eco_hold_net_$inserted
        incr inserted
    }
    puts [format "eco: %s is %.1f ps short of the hold margin: %d delay cells" $name $miss $cells]
}
puts "eco: $inserted delay cells"

# Only new and resized cells may move: legalizing them freely moved their neighbours off their
# routed pins, and the router then stopped on broken nets.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute
# The router does not repair a routed block in place: given the changed nets alone it routed
# every net again over the old wires (1.2 million violations in its first pass) and crashed.
# Every signal wire is therefore removed and the whole block is routed again from the guides,
# as on the first pass.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental
if {$rerouted > 0} {
    detailed_route -output_drc $::env(TOP_DIR)/eco_drc.rpt -verbose 1
}
global_connect

set markers 0
if {$rerouted > 0 && [file exists $::env(TOP_DIR)/eco_drc.rpt]} {
    set report [open $::env(TOP_DIR)/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco: $markers router violations"

# The database is written before extraction, which drops the router's patches: written after
# it, the first run's GDS lacked 12 M2 shapes and broke V1 enclosure some 38,000 times.
write_db $::env(TOP_DIR)/eco.odb
extract_corners eco_after
set figures [report_corners $::env(TOP_DIR)/eco_after.rpt]
dict set figures delay_cells $inserted
dict set figures router_violations $markers
dict for {name value} $before {
    dict set figures before_$name $value
}
write_metrics $::env(TOP_DIR)/eco_metrics.txt $figures
