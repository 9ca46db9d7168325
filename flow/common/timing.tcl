# Timing procedures shared by both levels' back-end stages

# slow and fast libraries
# Each level's corners.tcl calls this and defines its own read_flow_sdc.
proc read_corners {slow_libs fast_libs} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners SS FF
    foreach lib $slow_libs {
        read_liberty -corner SS $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner FF $lib
    }
}

# The flow times scan_en and test_mode free, so that one repair also fixes hold on the shift
# mode's chain paths. Both inputs are static in each mode, so their own paths are false here.
proc read_sdc_with_free_test_inputs {sdc} {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports {scan_en test_mode}]
}

# The SRAM inputs need about 50 ps of hold at every corner, so hold repair may use the RVT delay
# cells, which the platform's *xp* pattern bars.
# A level may ask hold repair to leave each endpoint this much setup slack (LEVEL_HOLD_SETUP_MARGIN).
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    set options {}
    if {[info exists ::env(LEVEL_HOLD_SETUP_MARGIN)] && $::env(LEVEL_HOLD_SETUP_MARGIN) ne ""} {
        lappend options -setup_margin $::env(LEVEL_HOLD_SETUP_MARGIN)
    }
    repair_timing -hold -hold_margin $::env(LEVEL_HOLD_MARGIN) {*}$options -verbose
    set_dont_use $delay_cells
}

# Parasitic estimate from SOURCE, placement or global_routing
# The estimate ignores a non-default rule's double spacing, and so read 1.6 times the extracted
# capacitance on the top's clock trunk, whose legs set most of the skew between its taps. Where
# the level gives LEVEL_NDR_CAP_SCALE for the source, the estimate goes out as SPEF, the nets
# under such a rule are scaled by it, and the SPEF is read back for both corners. With FOLDER
# the SPEF is written there in any case, and the slow corner's file in effect is returned.
proc estimate_level_parasitics {source {folder ""}} {
    set setting LEVEL_NDR_CAP_SCALE_[string toupper $source]
    set names {}
    if {[info exists ::env($setting)] && $::env($setting) ne ""} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend names [$net getName]
            }
        }
    }
    if {[llength $names] == 0} {
        if {$folder eq ""} {
            estimate_parasitics -$source
            return ""
        }
        estimate_parasitics -$source -spef_file $folder/$source.spef
        return $folder/${source}_SS.spef
    }

    if {$folder eq ""} {
        set folder $::env(LEVEL_DIR)/estimate
    }
    file mkdir $folder
    set file [open $folder/rule_nets.txt w]
    puts $file [join $names \n]
    close $file
    estimate_parasitics -$source -spef_file $folder/$source.spef
    foreach corner {SS FF} {
        exec python3 $::env(PROJECT_ROOT)/flow/scripts/scale_spef.py $folder/${source}_$corner.spef \
            $folder/rule_nets.txt $::env($setting) $folder/${source}_scaled_$corner.spef
        read_spef -corner $corner $folder/${source}_scaled_$corner.spef
    }
    return $folder/${source}_scaled_SS.spef
}

# Worst paths, electrical violators and skew into REPORT, and the slack of each corner
proc report_corners {report} {
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
    report_checks -path_delay min -group_path_count 10 -fields {slew} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    set figures {}
    foreach corner {SS FF} {
        set setup [worst_slack -corner $corner -max]
        set setup_tns [total_negative_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        set hold_tns [total_negative_slack -corner $corner -min]
        dict set figures setup_wns_${corner}_ps $setup
        dict set figures setup_tns_${corner}_ps $setup_tns
        dict set figures hold_wns_${corner}_ps $hold
        dict set figures hold_tns_${corner}_ps $hold_tns
        puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $corner $setup $setup_tns $hold $hold_tns]
    }
    if {[llength [info procs report_level_clocks]] > 0} {
        report_level_clocks $report
    }
    return $figures
}

proc write_metrics {path figures} {
    set metrics [open $path w]
    dict for {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.1f $value]
        }
        puts $metrics "$name $value"
    }
    close $metrics
}
