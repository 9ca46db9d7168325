# pau_top clock distribution at one corner, judged before routing

# One corner a run, as sign-off reads it. The report holds the port registers against the mean,
# the register clock slew, the tile pins against their target and the worst paths.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $::env(TOP_FLOW)/rc.tcl
source $::env(TOP_FLOW)/ports.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(CLOCK_CORNER)
set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]

proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        return [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    return ""
}

# port registers
set mean [mean_clock_arrival clk_core]
set window 45.5
set deviations {}
dict for {name entry} [port_registers] {
    lassign $entry kind port
    if {$kind ne "flop" || [port_group $port] eq "reg"} {
        continue
    }
    set time [arrival [sta::find_pin $name/CLK]]
    lappend deviations [list $name [expr {$time - $mean}] [port_group $port]]
}
set sorted [lsort -real -index 1 $deviations]
set low [lindex $sorted 0]
set high [lindex $sorted end]
set outside 0
foreach entry $deviations {
    if {abs([lindex $entry 1]) > $window} {
        incr outside
    }
}
puts $report [format "corner %s: mean clk_core arrival %.1f ps over the top's registers" $corner $mean]
puts $report [format "port registers: %d, spread %.1f ps (%.1f to %+.1f ps from the mean), %d outside %.1f ps" \
    [llength $deviations] [expr {[lindex $high 1] - [lindex $low 1]}] [lindex $low 1] [lindex $high 1] \
    $outside $window]
puts $report "  earliest [lindex $low 0], latest [lindex $high 0]"
set by_group {}
foreach entry $deviations {
    dict lappend by_group [lindex $entry 2] [lindex $entry 1]
}
dict for {group values} $by_group {
    puts $report [format "  %-6s %4d registers, %+6.1f to %+6.1f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# register clock pin slew
set worst 0.0
set worst_pin ""
set over 0
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
        incr over
    }
}
puts $report [format "register clock pins: worst slew %.1f ps at %s, %d over 60 ps" $worst $worst_pin $over]

# tile pins
set view [open $::env(CLOCK_TILE_VIEW)]
regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion
close $view
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pau_tile" *] -filter "name == clk_core"] {
    set time [arrival $pin]
    puts $report [format "tile pin %s: %.1f ps, target %.1f ps (mean less %.1f ps of insertion), %+.1f ps" \
        [get_full_name $pin] $time [expr {$mean - $insertion}] $insertion [expr {$time - $mean + $insertion}]]
}

# worst paths
puts $report ""
close $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $::env(CLOCK_REPORT)
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $::env(CLOCK_REPORT)
