# Slow and fast corners of pau_tile, the flow's constraints and the timing summary
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach lib $::env(TILE_LIBS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
    read_liberty -corner FF $lib
}

# The flow times scan_en and test_mode free, so that one repair also fixes hold on the shift
# mode's scan paths and on its reset straight from rst_core_n. Both inputs are static in each
# mode, so their own paths are false here. Setup from rst_core_n matters only in the shift mode,
# whose 10 ns cycle it meets by far; sign-off times it in both modes.
proc read_tile_sdc {} {
    read_sdc $::env(PROJECT_ROOT)/constraints/pau_tile_func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports rst_core_n]
}

# The SRAM inputs need about 50 ps of hold at every corner, so hold repair may use the RVT delay
# cells, which the platform's *xp* pattern bars.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
    set_dont_use $delay_cells
}

proc report_corners {report} {
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
    report_checks -path_delay min -group_path_count 10 -fields {slew} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    set figures {}
    foreach corner {SS FF} {
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        dict set figures setup_wns_${corner}_ps $setup
        dict set figures hold_wns_${corner}_ps $hold
        puts [format "timing %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
    }
    set tns [total_negative_slack -max]
    dict set figures setup_tns_ps $tns
    puts [format "timing: setup TNS %.1f ps" $tns]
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
