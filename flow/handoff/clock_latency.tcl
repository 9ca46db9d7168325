# Clock latency of the routed pau_top at one corner, for the integration notes

# One corner a session, as sign-off and the timing models read it. The SPEF comes after the SDC
# for the port loads' sake, as in model.tcl.
source $::env(PROJECT_ROOT)/flow/common/views.tcl
read_libraries $::env(NOTES_LIBS)
read_db $::env(NOTES_DB)
source $::env(PROJECT_ROOT)/flow/top/ports.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(NOTES_SPEF)

set block [ord::get_db_block]
set out [open $::env(NOTES_OUT) w]
puts $out "corner $::env(NOTES_CORNER)"

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# parasitics
# A driver without a load, such as an unused macro output or register port bit, needs none.
report_parasitic_annotation -report_unannotated > $::env(NOTES_OUT).annotation
set file [open $::env(NOTES_OUT).annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    error "clock_latency: no count of unannotated drivers in report_parasitic_annotation"
}
set loaded 0
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        error "clock_latency: unannotated driver $name is neither a pin nor a port"
    }
    if {$net eq "NULL"} {
        continue
    }
    if {$pin ne "" && [llength [$net getBTerms]] > 0} {
        incr loaded
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loaded
            break
        }
    }
}
puts $out "unannotated $drivers $loaded"

# register arrivals
# Each register's arrival is the one that at_mean_arrival ranks, midway between early and late.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set ports [port_registers]
foreach clock {clk_core clk_reg} {
    if {![dict exists $latencies $clock]} {
        error "clock_latency: $clock reaches no register"
    }
    puts $out "period $clock [format %.3f [get_property [get_clocks $clock] period]]"
    set port_arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $clock] vertices] 0] rise]
    puts $out "pin $clock [ps [dict get $port_arrival $clock [lindex [dict keys [dict get $port_arrival $clock]] 0]]]"
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
        set time [ps [lindex [dict values $corners] 0]]
        set sum [expr {$sum + $time}]
        incr count
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $ports $name] && [lindex [dict get $ports $name] 0] eq "flop"} {
            puts $out "port $clock $name [lindex [dict get $ports $name] 1] $time"
        }
    }
    puts $out "registers $clock $count [format %.3f [expr {$sum / $count}]]"
}

# tile clock pins
foreach tile [get_cells -filter "ref_name == pau_tile" *] {
    set pin [get_pins [get_full_name $tile]/clk_core]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        puts $out "tile $clock [get_full_name $pin] [ps [lindex [dict values $corners] 0]]"
    }
}

# clock buffers
# Walked from each clock port through buffers, inverters and clock gates, and checked against
# every buffer that drives a clock net, the set that cts.tcl keeps from repair.
proc clock_cells {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master -> kind] || [dict exists $found [$inst getName]]} {
                continue
            }
            dict set found [$inst getName] $kind
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend todo [$other getNet]
                }
            }
        }
    }
    return $found
}

foreach clock {clk_core clk_reg} {
    set counts {BUF 0 INV 0 ICG 0}
    dict for {name kind} [clock_cells [[$block findBTerm $clock] getNet]] {
        dict incr counts $kind
    }
    puts $out "cells $clock [dict get $counts BUF] [dict get $counts INV] [dict get $counts ICG]"
}
set driving 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr driving
            break
        }
    }
}
puts $out "clock_net_buffers $driving"
puts $out "end"
close $out
