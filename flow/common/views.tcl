# Procedures for the timing views of either level

proc read_libraries {libs} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $libs {
        read_liberty $lib
    }
}

# write_timing_model counts the clock port's driving cell into every arc (about 25 ps), so a
# model reads its level's SDC from a copy without set_driving_cell. HEADER is the copy's first
# line, if given.
proc write_sdc_copy {source copy {header ""}} {
    set file [open $source]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set output [open $copy w]
    if {$header ne ""} {
        puts $output $header
    }
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $output $line
        }
    }
    close $output
}

# write_timing_model fits every clock-to-output table to the latest arrival at the output and has
# no option for the earliest, so a hold check against its view is optimistic. The early view moves
# each of these tables by the earliest less the latest arrival, per clock edge and output edge,
# timed as the model is, without derates. The setup and hold arcs stay as they are: a min analysis
# takes the hold arcs from its -min library, and write_timing_model already fits them to the
# earliest data. Run it right after write_timing_model.
proc write_early_model {late early library parasitics} {
    # write_timing_model leaves the output ports' loads timed wrongly until the parasitics are
    # read again.
    read_spef $parasitics
    unset_timing_derate
    sta::worst_slack -max

    # earliest and latest arrival at each output
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) (?!\(clock)} [$path tag] -> clock mark]} {
                        continue
                    }
                    if {[[[$path start_path] pin] is_top_level_port]} continue
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                    set key [list $name $clock $edge $rf $side]
                    if {![info exists arrival($key)]} {
                        set arrival($key) $time
                    } else {
                        set arrival($key) [tcl::mathfunc::$side $arrival($key) $time]
                    }
                }
                $paths finish
            }
        }
    }

    # late view with the clock-to-output tables moved
    set input [open $late]
    set output [open $early w]
    set pin ""
    set clock ""
    set type ""
    set table ""
    set moved 0
    set shifts {}
    while {[gets $input line] >= 0} {
        if {[regexp {^library \(\S+\) \{$} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set source "write_early_model (flow/common/views.tcl) from [file tail $late]"
            set line "${indent}comment : \"Early view written by $source\";"
        } elseif {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
            set clock ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "(\S+)";$} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
            # A combinational arc would need its earliest delay too, which this does not find.
            if {$type ni {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
                error "[file tail $late]: $pin has a delay table of type '$type', which the early view cannot move"
            }
            if {[string match *_clock_tree_path $type]} {
                set table ""
            }
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
            set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
            set min [list $pin $clock $edge $table min]
            set max [list $pin $clock $edge $table max]
            if {![info exists arrival($min)] || ![info exists arrival($max)]} {
                error "[file tail $late]: no early and late arrival at $pin for the $edge edge of $clock, output $table"
            }
            set shift [sta::time_sta_ui [expr {$arrival($min) - $arrival($max)}]]
            set values [lmap value [split $values ","] {format %.5f [expr {[string trim $value] + $shift}]}]
            set line "${indent}values(\"[join $values ,]\");"
            set table ""
            incr moved
            lappend shifts $shift
        }
        puts $output $line
    }
    close $input
    close $output
    if {$moved == 0} {
        error "[file tail $late] has no clock-to-output table"
    }
    puts [format "write_early_model: %d clock-to-output tables of %s moved by %.1f to %.1f ps into %s" $moved \
        [file tail $late] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] [file tail $early]]
}
