# Estimated against extracted parasitics on one routed database of either level
#
# The estimate is the routing stage's own: global route with the level's layers and adjustment,
# then estimate_parasitics -global_routing under LEVEL_RC. The extracted side reads a SPEF that
# extraction wrote of the same database. Both sides dump the same figures, which
# flow/scripts/correlate.py compares.

read_db $::env(CORR_DB)
source $::env(LEVEL_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(LEVEL_RC)
set out $::env(CORR_OUT)
set block [ord::get_db_block]

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# timing figures of the parasitics in use
proc dump_timing {path} {
    global block
    set file [open $path w]
    foreach corner {SS FF} {
        puts $file [format "worst %s setup %.2f %.2f hold %.2f %.2f" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }

    # endpoint slack and clock arrival at every register
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq ""} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {$name eq "CLK"} {
                puts $file [format "clock %s %s %s" [$iterm getName] \
                    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
            } else {
                puts $file [format "end %s %s %s" [$iterm getName] \
                    [get_property $pin slack_max] [get_property $pin slack_min]]
            }
        }
    }

    # wire delay from each driver to each load, late and early
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getName]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [$iterm getName]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        set driver_pin [sta::find_pin $driver]
        set late [get_property $driver_pin arrival_max_rise]
        set early [get_property $driver_pin arrival_min_rise]
        if {![finite $late] || ![finite $early]} {
            continue
        }
        foreach load $loads {
            set pin [sta::find_pin $load]
            set load_late [get_property $pin arrival_max_rise]
            set load_early [get_property $pin arrival_min_rise]
            if {![finite $load_late] || ![finite $load_early]} {
                continue
            }
            puts $file [format "wire %s %s %.3f %.3f" [$net getName] $load \
                [expr {$load_late - $late}] [expr {$load_early - $early}]]
        }
    }
    close $file
}

# placement estimate, as the clock tree stage makes it
if {$::env(CORR_CLOCK_WIRE) ne ""} {
    set_wire_rc -clock -layer $::env(CORR_CLOCK_WIRE)
}
file copy -force [estimate_level_parasitics placement $out] $out/placement_estimate.spef
dump_timing $out/placement_timing.txt

# global-route estimate, as the routing stage makes it
set layers M2-$::env(LEVEL_MAX_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(LEVEL_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(LEVEL_ROUTE_ADJUSTMENT)
# The global router skips a net that has wires, so the routed lengths are read first and every
# signal wire is then taken off in this session.
report_wire_length -net * -detailed_route -verbose -file $out/routed_length.txt
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route
report_wire_length -net * -global_route -verbose -file $out/global_length.txt
file copy -force [estimate_level_parasitics global_routing $out] $out/global_estimate.spef
dump_timing $out/estimate_timing.txt

# extraction of the same database
if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
    read_spef -corner SS $::env(CORR_SPEF)
    read_spef -corner FF $::env(CORR_SPEF)
    dump_timing $out/extracted_timing.txt
}
